Clock tree and global route
===========================

This run (R13) takes the R12 placement of ``guava_prach`` through two more
stages of the layout flow, on the RTL of commit 4c76ce7 with the flow
changes not yet committed. You rebuild it with ``make clock_tree`` and
``make global_route``. Both stages together took 1 minute 45 seconds on
eight threads.

The clock tree stage builds the trees of ``core_clk`` and ``cfg_clk`` from
LVT buffers (BUFx4 to BUFx12) with a skew limit of 30 ps, and reads the
constraints again with the tree built, so that the port budgets count from
the tree's mean arrival. Setup and hold are then repaired with the SS and
FF cell libraries loaded as two corners, and the design is legalized again.
The memories have one view only, which both corners read, and the
constraints derate it by 10%. Hold is repaired to a margin of 10 ps.

Results
-------

All figures are from the flow's own timing on estimated wires, in the
functional mode. Latencies are the earliest and latest arrival at a
register or memory clock pin, derates included.

=========================================  ================  ================
Figure                                     After the tree    After repair
=========================================  ================  ================
Worst setup slack, SS                      -108.99 ps        +16.04 ps
Setup TNS, SS                              --                0
Worst hold slack                           -70.73 ps         +0.93 ps
Hold TNS                                   --                0
Hold buffers                               --                4,702
Cells (memories included)                  100,806           106,214
Area, macros included                      25,141 µm² (57%)  25,754 µm² (58%)
=========================================  ================  ================

=========  ======  ==================  ========  ======================================
Clock      Corner  Latency (ps)        Skew      Latest pin
=========  ======  ==================  ========  ======================================
core_clk   SS      272.2 to 399.9      127.7 ps  ``u_residual0.u_ram/clk``
core_clk   FF      157.0 to 262.0      105.1 ps  ``u_residual0.u_ram/clk``
cfg_clk    SS      159.6 to 186.4      26.8 ps   ``u_bridge.host_read_data[7]``
cfg_clk    FF      92.5 to 108.6       16.1 ps   ``u_bridge.host_read_data[7]``
=========  ======  ==================  ========  ======================================

The tree builder's own summary before repair is quoted in the tools' log excerpts (``tools/log_excerpts.rst``).

The setup skew that ``report_clock_skew`` gives for ``core_clk`` (291.1 ps)
is measured against the clock pin of ``u_ifft.u_unit_gate``, a clock gate
that sits high in the tree. It is not a skew between registers.

Memory clocks
-------------

On ASAP7 the tree builder can give the memories a tree of their own, which
clocks them ahead of the registers. The usual cure is to take the memory
clock pins off the clock net before the tree is built and to hang them on
the register tree afterwards. That was tried three ways here, and each gave
more hold buffers than leaving the memories as sinks of the tree builder. No ungated leaf of ``core_clk`` lies
within 40 µm of a memory, because the registers near the memories sit behind
clock gates. The long clock wires to the memories made them late.

================================================  ============  ============  ============
Memory clock pins                                 Hold buffers  Setup (ps)    Hold (ps)
================================================  ============  ============  ============
On the nearest net of their own tree (18-90 µm)   14,855        -9.22         +0.51
Copy of one leaf buffer, 150-216 µm away          6,624         +6.65         +9.91
Copy of the nearest leaf buffer, 43-103 µm away   8,329         +0.01         +9.97
Sinks of the tree builder (kept)                  4,702         +16.04        +0.93
================================================  ============  ============  ============

The first attempt clocked ``u_residual0.u_ram`` 558 ps after the clock
root at SS, which was 275 ps after the registers that launch into it.

Global route
------------

Signals are routed on M2 to M7 and clocks on M4 to M7. M1 holds the rails
and the cell pins, as in the platform, and M8 and M9 hold the supply mesh.
The capacity of each layer is reduced as follows, to leave room for the
detailed router. M2 takes the most because it also carries the rails and
the pin access.

=====  ==========  ============  =======  ========
Layer  Adjustment  Capacity      Demand   Overflow
=====  ==========  ============  =======  ========
M2     0.50        525,262       197,442  3,091
M3     0.30        707,482       261,052  789
M4     0.25        875,232       314,415  645
M5     0.25        726,748       196,469  387
M6     0.20        752,966       206,265  832
M7     0.20        558,567       143,962  309
=====  ==========  ============  =======  ========

The route ended with overflow. The router stopped after 23 of the 100 extra
iterations that were allowed. Its last lines are quoted in ``tools/log_excerpts.rst``.

Timing on the global routes falls well short of the placement estimate.

===========================  ==============  ================
Figure                       After repair    After global route
===========================  ==============  ================
Worst setup slack, SS        +16.04 ps       -168.95 ps
Setup TNS, SS                0               -3,651.75 ps
Worst hold slack, FF         +0.93 ps        -17.39 ps
Hold TNS, FF                 0               -2,121.39 ps
Slew violations              0               3
===========================  ==============  ================

The worst setup paths end at the memory inputs of ``u_residual0`` and
``u_residual1``, and start at the bank owner copies of ``u_sequencer`` and at
``u_ingest``. A run with the platform's flat adjustment of 0.25 on every
layer halved the overflow (3,061 tracks on 2,926 edges, 115% at the tightest
area), but gave worse timing, -229.84 ps of setup and -27.92 ps of hold.

Open items
----------

* The global route has overflow, and no timing repair was run on it.
  Detailed routing and DRC were not run.
* Setup after global route misses by 169 ps and hold by 17 ps.
* The memory clock pins have slow edges. With a 60 ps limit put on the
  clock paths in a separate session, ``u_residual0.u_ram/clk`` read 138 ps
  and ``u_residual1.u_ram/clk`` 119 ps at the worst corner. Over the limit
  were 8 memory clock pins, one clock gate pin (61 ps) and 141 pins of
  clock buffers, and no register clock pin. Sign-off's limit of 60 ps
  applies at the typical corner, which was not loaded, so this check was
  not made.
* Hold repair reported ``RSZ-0064`` and left some endpoints inside the
  10 ps margin, although none below zero.
* The tree builder did not hold the 30 ps skew limit on ``core_clk``
  (82.5 ps in its own summary), and reported it as passing.
* The tool prices clock trunks by the layers they will use, so the M5 wire
  setting bears only on what is left to the estimate.
* Only the functional mode was timed. The constraints hold ``scan_en`` at 0,
  so the shift paths of the scan chains got no hold repair.
* Repair rebuilt 1,942 cones of logic. The netlist after the clock tree was
  not checked for equivalence, and sign-off was not run on either stage.
