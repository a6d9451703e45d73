MLSE margin monitor specification
=================================

The MLSE margin monitor watches the eight lanes of an octal 212 Gb/s PAM4
receiver. The equalized samples of each lane are decoded again by a small
maximum-likelihood sequence estimator, and the gap between the winning and the
runner-up path metric of every decision is binned into a histogram. For each
of the 16 symbol pairs, software reads the lowest occupied gap bin and the
count below a threshold bin. Together they show how close the lane is to a
decision error.

The block is built in ASAP7 with a core clock of 800 MHz. The top level,
``mlse_monitor``, contains eight placements of one hardened lane partition,
``mlse_lane``, together with the AXI4-Lite register file, the capture
scheduler and the readout engine. Each partition contains four Viterbi engines
and eight ``fakeregfile_64x64`` macros, 64 macros in all. The ports and
registers are specified in the interface specification.

Decoding
--------

Symbols and levels
~~~~~~~~~~~~~~~~~~

A PAM4 symbol is an index from 0 to 3, where 0 is the lowest level. A sample
is a 6-bit two's complement number. The target of the lane is a 1+aD channel.
The expected sample of each (previous, current) symbol pair is given directly
as a 7-bit two's complement reference level, so that any target can be
programmed. Pair ``r = 4 * previous + current`` selects reference level
``ref[r]``.

Branch metric
~~~~~~~~~~~~~

The branch metric of sample ``x`` for the transition from state ``p`` to state
``c`` is the L1 distance ``bm(x, p, c) = |x - ref[4p + c]|``, computed with
both operands sign-extended. It lies between 0 and 95 and takes 7 bits.

Add-compare-select
~~~~~~~~~~~~~~~~~~

The trellis has four states, one for each current symbol. One step takes the
path metrics ``PM[0..3]`` and a sample ``x`` and, for each state ``c``, forms
four candidates ``cand[p] = PM[p] + bm(x, p, c)``. The new metric
``PM'[c]`` is the smallest candidate, and the decision ``d[c]`` is the
smallest ``p`` that gives it. The gap ``g[c]`` is the smallest of the other
three candidates minus ``PM'[c]``. A tie between the two best candidates
therefore gives a gap of 0. The metrics of one step differ by at most 95, so
a gap is at most 190 and fits 8 bits.

Segments
~~~~~~~~

Samples arrive as beats of four, sample 0 of a beat first in time. Sixteen
beats form a 64-symbol segment, whose samples are ``x[0]`` to ``x[63]`` (beat
``j`` holds ``x[4j]`` to ``x[4j+3]``). Segment phase counts from the first
beat accepted after a core reset or after a stop of the lane, which begins
segment 0. Segment ``k`` is decoded by engine ``k mod NUM_ENGINES``.

Warm-up
~~~~~~~

Path metrics that start at zero give small false gaps in the first steps of a
segment, which would hide the real margin. The starting metrics of segment
``k`` are therefore produced by a warm-up. All four metrics start at zero, and
``W = 12`` add-compare-select steps run over the last 12 samples of segment
``k-1``, whose decisions and gaps are discarded. Segment 0 has no predecessor
and starts from zero metrics. It is never counted by a capture.

Twelve steps cover targets with ``a`` up to about 0.9. From an all-zero
start, a path that alternates against the true sequence pays only about
``(1-a)`` of the level spacing a step. It therefore needs about ``1/(1-a)``
steps to fall behind the true path. Where the rounded levels of two pairs are
equal (for example pairs (1, 2) and (2, 1) at ``a = 0.9`` rounded towards
zero), two alternating sequences give identical samples, and no warm-up of
fixed length reproduces a continuous decoder over a run longer than itself.

Engine steps
~~~~~~~~~~~~

The engine runs 64 steps, ``n = 0`` to ``63``, each from the previous metrics
``PM[n-1]`` and the sample ``x[n]``. The metrics need no normalization. Their
spread within a step is bounded (see Add-compare-select), which allows them to
be kept modulo 512 and compared by their difference. The comparison is exact.

Survivor
~~~~~~~~

Each state keeps a register-exchange row of the ten newest entries of its
surviving path, one entry for each step. The entry of step ``m`` holds the
symbol of the path before that step, ``s[m-1]``, and the gap ``g[m]`` of the
state at that step. The symbol of the path at step ``m`` is then the previous
symbol of the next newer entry, or, for the newest entry, the state of the
row. Each step updates the rows from the decisions:

``row'[c] = row[d[c]]`` shifted by one entry, with ``(d[c], g[c])`` as its
newest entry.

Before step 0 the rows are empty. The decision at step 0 decides the symbol
before the segment, so each of the 64 symbols forms a (previous, current)
pair.

An event is one decided symbol pair with its gap. In steps 10 to 63 the
oldest entry of the row of the best state before the step leaves the
survivor. The best state is the one with the smallest ``PM[n-1]``, the lowest
index on a tie, and its row then holds steps ``n-10`` to ``n-1``. This gives
the events of steps 0 to 53 in order.

End of segment and look-ahead
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After step 63 the last ten entries, steps 54 to 63, are taken from one row and
leave through a ten-entry drain in step order. A state chosen by ``PM[63]``
alone would rest on no later sample, and the last decisions of a segment
would carry false gaps. The row is therefore chosen with a look-ahead over
the first ``L = 12`` samples ``y[0]`` to ``y[11]`` of segment ``k+1``. The
look-ahead cost of each state is computed backwards::

   beta[12][s] = 0
   beta[i][p]  = min over c of (bm(y[i], p, c) + beta[i+1][c])

The drained row is that of the state with the smallest
``PM[63][s] + beta[0][s]``, the lowest index on a tie. The current symbol of
the last entry is that state. The drain of a segment therefore waits for the
first three beats of the next segment.

Each engine emits 64 events a segment, in step order, and one event a cycle
in steady state. The drain of segment ``k`` fills the ten cycles at the start
of segment ``k + NUM_ENGINES`` in which the exchange has no event yet.

Histogram
~~~~~~~~~

The bin of an event is ``min(gap >> bin_shift, 15)``, with the 3-bit
``bin_shift`` of the lane. The counter index is ``16 * pair + bin``, where
``pair = 4 * previous + current``. Each engine counts its events in 256
saturating 32-bit counters, held two to a 64-bit word in two
``fakeregfile_64x64`` banks. Bit 7 of the counter index selects the bank,
bits 6 to 1 the word and bit 0 the half (bits 31 to 0 for an even index).

Each update is a read-modify-write. The macro is read, the counter is
incremented, and only its half is written through the bit mask of the macro.
The neighbouring counter is never rewritten.

Neighbouring bins of one pattern share a word. A read can therefore meet a
write of the same word that is in flight or on the same clock edge. The
update pipeline compares the 7-bit bank and word address of each read with
those of the younger stages and takes the youngest in-flight word. Each
update carries the whole current word for that purpose. A design that relies
on a read of a word written on the same edge fails the testbench, because the
macro model returns unknown data on such a read.

An event reaches its counter write at most 6 cycles after it leaves the
survivor, at the output of the select between the exchange and the drain.

Capture and readout
-------------------

A capture starts from software, clears the histograms of the lane, counts
whole segments for a dwell time, waits for the counted segments to drain, and
reads the lane out. At the start the partition loads its copy of the
reference levels and the bin shift, and the top copies the dwell time and the
threshold bin. These copies keep an AXI write or an AXI reset from changing a
running capture.

Counted segments
~~~~~~~~~~~~~~~~

The clear writes zero to all 64 words of both banks of all engines in
parallel. The window opens when the clear is done and stays open for the
dwell time in core cycles. A segment is counted when its first beat is
accepted while the window is open and the last three beats of the segment
before it were accepted after the capture started. This makes sure that its
warm-up ran on the new reference levels. All 64 events of a counted segment
are counted, and no other events.

Readout
~~~~~~~

The partition sums the counters of a word over the four engines (two 34-bit
sums) and returns them through its read port. The readout engine of the top
reads the 128 summed words of a finished lane and reduces each pattern to:

- its lowest occupied bin, and a flag that all 16 bins are empty
- its count below the threshold, which is the sum of bins ``0`` to
  ``threshold - 1``, saturated at ``2^32 - 1``

A threshold of 16 counts all bins.

The results are kept in core registers that AXI reads directly. A lane
reports done only after its results are written. The result registers take
the core reset from a separate register beside them, and they therefore enter
and leave reset one core edge after the rest of the core logic. The write
register of the readout engine is reset with the core logic, so that no
result is written on the last reset edge of the store. One readout engine
serves the lanes in turn, the lowest lane number first when several wait.

The read select of the results is copied from the AXI address register into
the core domain and then used in two levels. The first picks one word for each
column of partitions out of the 32 entries of that column, and the second
picks the column. Each level ends in a register. The word is therefore ready
three core edges after the address register changes and one edge before the
AXI slave samples it.

A stop ends a capture without waiting for more samples. The lane discards all
events not yet written, its segment phase restarts at the next accepted beat,
and its readout runs on the counters as they stand. Such a result is marked
incomplete.

Engine count
------------

The engine count is the parameter ``NUM_ENGINES`` of ``mlse_lane``. The RTL is
correct for 3 to 6 engines. Each engine decodes one sample a cycle, and a beat
brings four. Four engines therefore sustain a lane at full rate with
``smp_ready`` high, and three throttle it to about three samples a cycle. Four
is the only count that meets both four updates a cycle and eight macros a
lane.

Size
----

The first synthesis of the lane (commit 9550848) gives 47,148 ASAP7 cells,
of which 7,466 are flip-flops and 105 clock gates, against the estimate of
26,000 in the requirements. The survivor of each engine (four rows of 100
bits, each behind a 4:1 select) takes about 2,800 cells. Each of the six
branch-metric units (four engines, the warm-up and the look-ahead) takes about
840. The planned size of the lane is therefore corrected to 48,000 cells,
which lies within the 52,000 planned for sign-off, and the engine count stays
at 4.

The top logic outside the partitions synthesizes to 17,771 cells (commit
68258b4) against the estimate of 14,000. Most of them are the 4,736 result
bits, their read select and 2,471 buffers. With the column stages and the
two-level read select (see RTL freeze) it synthesizes to 18,528 cells against
the views of the routed partition. Of these, 7,243 are flip-flops, 450 more
than before.

RTL freeze
----------

The RTL of both levels was frozen as of commit 91c109d. The partition size
and the top outline at the freeze are those derived in Lane floorplan and Top
floorplan. A later change of the RTL needs a reason from a report, a review
finding or a failing test, and its run record names it.

The lane RTL is unchanged since. The top RTL was changed after the first
routed top (V1) for the timing figures below, once more for the reset of the
partitions at power-up, and once more for the reset of the result store after
V11. No port, partition budget or outline moves.

.. list-table::
   :header-rows: 1

   * - Change
     - Report
     - Figure
   * - Core reset of each column's partitions registered in the column stage
     - Top placement T1, and flat timing on V1 (functional mode, SS)
     - The reset reached ``u_lane7`` 691 ps after the clock against the
       400 ps budget (T1). Flat setup -82.7 ps, from the core reset
       synchronizer into lane 7's clock gate enables (V1).
   * - ``rd_req`` and ``rd_addr`` registered in the column stage
     - Flat timing on V1 (functional mode, SS)
     - -65.4 ps, from the readout engine's ``rd_addr[2]`` to lane 7's read
       address register
   * - Returned words registered in the column stage
     - Route stage R7, and the final layout of E3 (functional mode, SS)
     - -66.7 ps from ``u_lane6/rd_valid`` to ``return_data`` (R7), and
       -137.1 ps from ``u_lane4/rd_valid`` to ``return_data[17]`` (E3)
   * - Result read select in two registered levels
     - Sign-off run S-top1 on V1 (functional mode, SS)
     - -29.1 ps from ``select[5]`` to ``read_word[11]``, 11 endpoints
   * - Partitions' reset also taken straight from the synchronizer
     - Sign-off run S-top3 (gate simulation of the final netlist), and the
       top testbench from a random initial state
     - The stage's register has no reset, so at power-up a partition left
       the first clock edge with a random reset pin. The assertions of the
       partitions failed at seeds 1 and 2 of the final netlist, and at 4 of
       8 seeds on the RTL.
   * - Result store's core reset registered beside the store
     - The flow's final report of V11 (make signoff MS5), and sign-off run
       S-v11 (functional mode, SS)
     - -12.1 ps (TNS -40.0 ps) from the core reset synchronizer's second
       stage in the middle channel to bit 18 of the result entries, around
       the keep-out, on 5 endpoints in the flow's final report and 8 in
       S-v11. V10 met setup on all endpoints (+10.3 ps in sign-off run
       S-top8).

The port-register skew of S-top1 (249.7 ps in ``axi_clk`` and 80.8 ps in
``clk``) is not an RTL matter. Both registers over the limit are ends of the
top scan chains behind clock gates (``scan_out[0]`` and ``scan_in[1]``).
All registers that take AXI data from a port are already on the
free-running clock.

Lane floorplan
--------------

The lane is sized for 50% utilization at the start. Its standard cells take
6,705 um2 and its eight macros (8.36 x 28.0 um each) 1,873 um2, for a core of
17,161 um2. With an aspect of 1.2 and a 2.16 um margin the die is
147.80 x 123.93 um and the core 143.48 x 119.61 um.

The eight macros are placed unrotated along the north edge in engine pairs,
so that the pins on their west edge face a 6 um channel that a placement
blockage keeps free. The four engines fill vertical slices under their macro
pairs. The sample pins are on the south edge. All other pins (configuration,
capture control, readout, clock, reset and test) are on the west edge, which
faces the logic band of the top.

The lane routes signals on M1 to M5. Its supply pins are M5 straps of
0.216 um, VDD and VSS alternating every 2.016 um, which cross the M4 supply
pins of the macros. A strap keeps one width along its whole length, because
the rule deck reads a change of width on M5 as a bend.

Port budgets
~~~~~~~~~~~~

The port delays of the partition are derived from the top floorplan and count
from the mean clock arrival at the partition registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Delay
     - Derivation
   * - ``smp_data``, ``smp_valid`` in, ``smp_ready`` out
     - 540 ps
     - 440 ps outside the top, and 100 ps of repeated wire across the south
       partition (about 110 um on M6 and M7) for the odd lanes
   * - ``rst_n``, ``cfg_*``, ``cap_*``, ``rd_req``, ``rd_addr`` in
     - 400 ps
     - clock-to-output of a register in the top band (60 ps), up to 270 um of
       repeated wire to the far column (240 ps), and 100 ps of margin
   * - ``cap_idle``, ``rd_valid``, ``rd_data`` out
     - 500 ps
     - the same 240 ps of wire, and 260 ps for the top's input logic and
       setup

The budgets stay as derived for the sign-off of the partition. At the top,
``rst_n``, ``rd_req``, ``rd_addr``, ``rd_valid`` and ``rd_data`` run between
the partition and the stage of its column (see Column stages), and they use
only a short wire of these budgets. The configuration and capture control
inputs and ``cap_idle`` run to the band.

Top floorplan
-------------

The outline follows from the lane size. Two rows of partitions with a 10 um
channel and 5 um margins give a height of
``2 x 123.93 + 10 + 2 x 5 = 267.86`` um. The 3:1 outline is then 803.58 um
wide, with an area of 215,247 um2 (0.215 mm2).

The partitions are placed in four columns, lane ``i`` in column ``i / 2``,
with the even lanes in the south row. Column 0 is mirrored, so that its west
pins face a band of 182.4 um between columns 0 and 1 that contains the top
logic and the keep-out. The keep-out is a square of 103.73 um (5.00% of the
outline) centred on the long axis at a third of the width. It blocks
placement and routing on M1 to M7. Channels are 9.99 um between the rows and
9.98 um between the columns.

The lane ports are on the south edge in lane order under their columns. The
AXI ports and ``irq`` are on the west edge, and the clocks, resets and test
ports are on the north edge. The top routes signals on M1 to M7.

The M8 and M9 mesh of the top carries the supply over the whole outline and
the keep-out. M8 straps of 1.8 um are placed in pairs centred on each
partition row at a 9.565 um pitch, so that the M5 straps of each partition are
joined at most 10 um apart. M9 straps of 1.5 um are placed every 2.5 um. The
via stacks from M8 down to M5 are held to eight cut rows (0.6 um), because
they block the M6 and M7 tracks that carry the nets to the far partitions
across their height. Each bump is modelled by feed points on the M9 straps
under its 16 um pad, at 50 um pitch for each rail.

Column stages
~~~~~~~~~~~~~

Each column of partitions has a stage of registers that is placed beside the
west pins of the column. It carries the signals whose paths to the far columns
did not fit the port budgets of the partition. Paths between the band and a
stage take a whole core period. The registers of column ``c`` are in the
generate block ``gen_column[c]`` of ``mlse_monitor``, where a placement script
finds them by name.

.. list-table::
   :header-rows: 1

   * - Register
     - Width
     - Content
   * - ``reset_n``
     - 1
     - Core reset of lanes ``2c`` and ``2c+1``, one cycle after the
       synchronizer
   * - ``request``
     - 2
     - ``rd_req`` of the two lanes
   * - ``address``
     - 7
     - ``rd_addr``, a copy for the column
   * - ``valid``
     - 2
     - ``rd_valid`` of the two lanes
   * - ``word``
     - 68
     - ``rd_data`` of the lane that returned a word, and 0 when neither did

The readout engine raises at most one read request a cycle. The two
partitions of a column therefore never return a word in the same cycle, and
the stage ORs their words, each gated by its ``rd_valid``. A read request
reaches the partition one cycle after the readout engine issues it, and the
word reaches the engine one cycle after the partition returns it. The
interface specification gives the resulting timing of raw counter reads and
of ``done``.

The partitions enter reset with the core logic of the top and leave it one
core cycle after. The result store leaves reset on the same edge as the
partitions, and it enters reset one core cycle late (see Readout). The reset
pin of the partitions is the stage register ANDed with the output of the
synchronizer, because the register keeps its power-up value until the first
clock edge while the clear of the synchronizer acts at once.

The capture scheduler can act on a start at the first edge after the core
logic of the top leaves reset. Its ``cap_clear`` is a register, and the
earliest ``cap_clear`` therefore reaches a partition at the first edge at
which the partition samples ``rst_n`` high. A partition takes a
``cap_clear`` on that edge. Any further delay of the partition reset must be
matched by the same delay on ``cap_clear``.

``lane_ready`` is masked by the output of the synchronizer, because the
``smp_ready`` of a partition is a register and stays high for one edge after
the partition samples ``rst_n`` low. In test mode the stage passes the reset
pin through, as the synchronizer does.

Clocking
--------

The core clock ``clk`` has a period of 1.25 ns. The AXI clock is divided by
two from the same source outside the block and rises with a rising edge of
``clk``. All crossings between the domains are therefore timed paths of at
least one core period, and no synchronizer is used. A signal from the core
domain to the AXI domain holds for at least two core cycles. A command from
the AXI domain is a pulse of one AXI cycle that the core detects by its edge.
Both clocks carry a 10 ns scan clock in shift mode.

Each partition builds its own clock tree from its west clock pin. The hold
time of the macros (50 ps) exceeds the clock-to-output of a scan flop at the
fast corner. The clock pins of the macros must therefore be clocked about
30 ps before the registers, which costs nothing on the read path. Each macro
clock pin has a separate buffer, fed from the register tree at the level that
makes it early. In the routed lane the macros are up to 99 ps early at SS and
up to 40 ps at FF, and the post-route repair pads the inputs of those that
came out less early.

The top balances its registers against the clock pin latency of the
partitions, taken from their timing views (about 307 ps at SS inside the
partition). The partitions are clocked by a separate tree from a buffer
beside the clock port, with one branch for each column. Both trees are
levelled at SS against the mean arrival at the core registers of the top. The
AXI tree is levelled against the same mean, because all crossings between the
domains are timed paths.

The release of the core reset reaches the partitions from the column stages.
Its path from the synchronizer to the far column therefore has a whole
period, and the 400 ps input budget of the partitions covers only the wire
from the stage to the pins. The core reset also reaches each partition
directly from the synchronizer, ANDed with the stage register. A rise on that
path reaches the pin only when the register rises a cycle later, which makes
it a two-cycle path. Its fall at a reset comes from the asynchronous clear of
the synchronizer and is not timed. A fall that misses an edge is taken by the
stage register on that edge. A partition therefore enters reset at most one
cycle after the core logic of the top.

Timing is judged at the slow corner (SS, 0.63 V, 100 C) for setup and at the
fast corner for hold. The uncertainty is 35 ps for setup and 8 ps for hold. A
derate of 5% is applied to all cells and nets, and 10% to the macros, whose
view is typical-only.

Power and drop
--------------

A partition draws about 34 mW on 0.018 mm2, 24 mW of it in its macros at
3 mW each (an estimate from the abstract model). The static drop limit of 3%
is shared as 1% in the partition and 2% at the top, because their drops add.

The drop run of the partition is fed at the points where the vias of the top
land. These are on each M5 strap in the rows of the top's M8 straps of the
same net (VDD at 3.175 um plus multiples of 9.565 um from the south edge of
the partition, VSS at 5.975 um), so that the drop along the straps is
counted. On the floorplan grid the run gives 2.90 mV on VDD and 2.36 mV on
VSS at 0.70 V, 0.41% of the supply.

The sign-off run on the routed lane (run S3) measures 80.6 mW on the workload
and a drop of 0.82%. Most of the power is in the macros, whose abstract view
gives more internal power than the estimate above. Both figures rest on the
typical-only view of the macro and are estimates.

Test
----

All registers are mux-D scan flops (``SDFHx*``), and only the reset
synchronizers have an asynchronous clear. The ``SDFHx*`` cells have only an
inverted output, and a chain therefore inverts at each stage. The lane has
four chains stitched by location, and the top has four for its own logic.
Chain ``c`` of lane ``i`` is on bit ``4 + 4i + c`` of the top ``scan_in`` and
``scan_out``.

Clock gates are ``ICGx1`` cells behind a wrapper whose test enable is
``scan_en``, and they pass the clock in shift mode. In test mode each reset
pin drives its resets directly, past the synchronizer and, for the
partitions, past the column stage. The result store still takes the core
reset through its reset register, and in test mode its reset therefore
follows the pin one edge late. That register and the registers of the column
stages are scan flops in the top chains.
