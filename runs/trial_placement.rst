Trial placement
===============

The trial placement takes the full design, with all ten macros, scan flops,
clock gates, 5% derates and the setup uncertainty, through synthesis,
floorplan, scan swap, global placement, chain stitch, timing repair and
detailed placement. Its target was a worst setup slack of at least -47 ps
at SS in the functional mode. Every run from R7 on met it with positive
slack and no failing endpoint.

What these runs decided was register fanout. The specification allows no
datapath or control register more than 24 sinks, counted through buffers.
R7 counted 173 registers over the limit, up to 54 sinks.

=====  ==============  =====================================================
Run    Over 24 sinks   Largest
=====  ==============  =====================================================
R7     173             54, a cosine and sine table index bit
R10    2               27, a capture peak load flag
R11    2               31, a register read select
R12    0               24
=====  ==============  =====================================================

The causes and fixes, in order:

* The table columns decoded each index bit in about fifty gates. Each column
  now keeps its own copy of the low index bits for each quarter of the
  octant.
* The signs and upper bits of multiplier operands fed every partial-product
  row. The multipliers are now formed from pieces of at most six bits, each
  fed by its own operand copy.
* In the IFFT twiddles the fold of the low angle bits is a plain wire, so
  one angle register reached every table column. The twiddles pass eight
  copies of the angle.
* Single flags that fan out into a word (capture start, the neighbor flag to
  the search, butterfly negate selects, register read selects, the residual
  bank owner) were copied.

R9 failed at the floorplan. With the larger die of the new netlist, the VSS
pin of ``u_ifft.u_delay128`` fell between two VSS straps of the 10 µm M9
mesh, and the floorplan stopped on the unconnected supply (the messages are
quoted in ``tools/log_excerpts.rst``).

At a 7.5 µm pitch no 8.36 µm macro can fall between two straps of one net.

The stage-slack window is still open: at R12, 37 of 80 arithmetic stage
groups of the rotator, IFFT and canceller end with more than 250 ps of
slack, none below zero. Most of them are register copies and table
selects with little logic. Hold, routing and the clock tree were not run.
