Top clock tree
==============

The top has two clock ports on the north edge of the band: ``clk`` for the
core domain and the eight partitions, and ``s_axi_aclk`` for the AXI domain.
Both trees are balanced at the slow corner against the mean clock arrival at
the top's core registers, and the partitions count with the latency of their
timing view (``max_clock_tree_path``, 306.7 ps at SS and 196.6 ps at FF in
the views of run S1). The decisive runs were C1 to C5, and the runs between
them that stopped on script errors are not recorded.

Run C1 used the builder's defaults, with the partitions on the clock net as
sinks that carry their insertion delay. The builder put the partitions and
the 136 core clock gates on one macro tree across the whole die::

    [INFO CTS-0011]  Clock net "clk" for macros has 144 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 417 sinks.
    [INFO CTS-0101]  Average sink wire length 552.58 um

The core registers were clocked 889 to 956 ps after the port, the AXI
registers at 350 ps (22 delay buffers were needed to bring them level), and
the partitions' registers 51 to 69 ps ahead of the core registers at SS but
12 to 62 ps behind them at FF.

From run C2 on, the partitions' clock pins are taken off the clock net while
the builder runs with ``-no_insertion_delay``, and the partitions get their
own tree from a buffer beside the port. A second call of
``clock_tree_synthesis -clk_nets`` for that tree stopped with ``CTS-0065``
(normalized values in the LUT out of range), so the tree is built by the
script: a driver per column beside the port, a leaf halfway between the
column's two clock pins, repeaters from ``repair_clock_nets`` sized up to
``BUFx12f``, and each leaf delayed to the latest one. The builder clocked
the registers behind the 312 clock gates about 120 ps after the ungated ones
(227 to 409 ps), so each ungated leaf is delayed to the mean of the gated
registers of its clock (304 buffers on the core clock, 172 on the AXI clock).
The trees are then levelled by buffer chains at their roots.

The core reset failed into the partitions once the tree was balanced,
because the top's registers and the partitions' registers now start from
the same edge and the path has to fit the partition's 400 ps input budget.
At the ideal clocks of placement it had passed with +4.6 ps, which was
optimistic by the partition's internal latency. The synchronizer's output
stage is now placed in the middle channel, and the partitions' reset pins
are driven by a copy of the synchronizer's bypass gate and inverter
without the buffers of the top's own reset tree. In run C4 the copy's
``BUFx24`` still drove 126 fF of wire to four partitions (1,330 ps of slew
at ``u_lane7/rst_n``), because the partition view sets no slew limit on its
pins. Repair therefore buffers wires longer than 150 um. The gate that
forms each ``lane_ready`` port was placed in the band, so that path crossed
the die twice, and it is now placed beside the partition's ``smp_ready``
pin. In C5 the reset reaches ``u_lane7/rst_n`` with +33.0 ps at SS
(launch clock 718 ps, partition clock pin 381 ps), so no RTL change is
needed for it.

Balancing the partitions at the mean of their SS and FF offsets (run C4)
left them 38 to 47 ps early at SS, which the reset path could not afford.
Run C5 balances them at SS only, so they come out 53 to 88 ps late at FF,
which costs hold buffers on the sample inputs. The run before C4 stopped in
hold repair at the 20% buffer limit (``RSZ-0060`` after 7,011 buffers),
mostly on scan paths between neighbouring flops on different leaves, so the
limit is now 60% with a 5 ps hold margin.

.. list-table::
   :header-rows: 1

   * - Figure
     - C1
     - C5
   * - Core registers at SS (ps)
     - 889 to 956
     - 679 to 754, mean 726
   * - Core registers at FF (ps)
     - 487 to 530
     - 356 to 400, mean 385
   * - AXI registers, mean at SS and FF (ps)
     - 925, 486 (after 22 delay buffers)
     - 735, 399
   * - Partition clock pins at SS (ps)
     - 557 to 576
     - 422 to 450
   * - Partitions' registers against the core mean, SS (ps)
     - -69 to -51
     - +3 to +31
   * - Partitions' registers against the core mean, FF (ps)
     - +12 to +62
     - +53 to +88
   * - Worst setup at SS before repair (ps)
     - -970 (unbuffered copy of the reset)
     - -980 (the same, before repair)
   * - Setup after repair at SS, flow constraints (ps)
     - not repaired
     - -122.1 (TNS -456.6)
   * - Hold after repair at FF (ps)
     - not repaired
     - -0.5
   * - Hold buffers
     - none
     - 5,770

In C5 setup repair ended at +17.0 ps, and the hold round that followed left
the path from ``u_lane7/rd_valid`` to ``u_readout_engine.receive_count[4]``
at -122.1 ps in the functional mode (shift mode +4,020.5 ps setup, +3.3 ps
hold). That path crosses the die from the far column to the band over
about 500 um of estimated wire. Figures are on placement parasitics, with
clock wires estimated on M5, and the partitions' latency comes from their
typical-only macro views, so the offsets are estimates.

The core tree's latency of about 730 ps is set by the partitions' tree,
whose far column takes 420 to 450 ps through the repeaters, plus the 307 ps
inside the partition. A trunk with fewer, stronger repeaters along the
middle channel would lower both; it was not tried.
