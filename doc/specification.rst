Guava-PRACH specification
=========================

Guava-PRACH detects LTE PRACH preambles of format 0 (839 tones) for one
four-antenna sector-carrier per occasion. It removes the strongest preambles
of up to two neighbor root pairs from the received tones, and then detects
its own root pair on the residual. The block is the flat ASAP7 macro
``guava_prach``, clocked at 1.0625 GHz (941 ps) at the SS corner (0.63 V,
100 C). The ports and registers are specified in the interface
specification, which you need alongside this document.

Data flow
---------

Tones enter ``u_ingest`` and fill the four residual banks. For each root,
``u_rotator`` multiplies the residual by the conjugate of the stored root,
``u_ifft`` turns the product into a delay profile, and ``u_power`` adds the
power of the four antennas into ``u_profile``. ``u_search`` finds the peaks.
For a neighbor root, ``u_capture`` takes the peak amplitudes from a second
pass through the IFFT, and ``u_canceller`` rebuilds those preambles and
subtracts them from the residual banks. For the own root pair, ``u_search``
sends one record per detected preamble through ``u_detect``.
``u_sequencer`` runs the passes, and ``u_registers`` with ``u_bridge``
serves the register port.

Since release 1.2, ``u_sequencer`` also flags each neighbor slot whose
searches found more qualifying peaks than the ranked list keeps, because
the peaks beyond the list stay in the residual. ``u_detect`` puts the
running flags into every record, and ``u_registers`` shows them with the
last finished occasion's flags in NEIGHBOR_LEFT. The units' sections below
give the details.

Unit handshakes
---------------

Every unit runs on ``core_clk`` and takes the synchronized core reset as a
synchronous, active-high reset. The sequencer starts a unit with a one-cycle
``start`` pulse. The command's settings (slot, mirror flag, pass) come from
sequencer registers that are valid in the cycle of ``start`` and stay
unchanged until the unit answers with a one-cycle ``done`` pulse. The
per-occasion settings come from the shadow registers and stay unchanged for
the whole occasion.

A correlation pass starts ``u_rotator`` and ``u_ifft`` in the same cycle.
The rotator sends five blocks of 1,024 samples: the four antennas in order,
then one block of zeros with ``sample_real`` low, which pushes the last
antenna out of the IFFT. The IFFT advances one sample for each cycle with
``in_valid`` high. It marks each output of an antenna block with
``out_valid``, its natural bin index ``out_bin``, its antenna
``out_antenna`` and, on the last output of the block, ``out_last``. A
capture pass uses the same rotator and IFFT run, with ``u_capture``
listening in place of ``u_power``.

Complex samples are 32-bit words with I in bits 15:0 and Q in bits 31:16,
each a 16-bit two's complement value.

Memories
--------

.. include:: units/memories.rst

Timing targets
--------------

After routing, every register stage of ``u_rotator``, ``u_ifft`` and
``u_canceller`` that holds multiplier, adder or table logic must end with
0 to 250 ps of worst setup slack at the SS corner. Index copies, valid bits,
selects and plain delay registers are outside this target.

The stage-slack check takes every register of the three units and decides
from its fan-in cone whether it holds such logic. It reads the cones in the
elaborated word-level netlist of synthesis, where adders, multipliers and
tables are still whole operators, and walks each register bit back to the
previous registers, memories and ports. An operator is held when its result
reaches the register as data. An operator that only feeds a compare, or the
control input of a select, decides and is not held.

==========  ==============================================================  ======
Operator    Word-level cells                                                Judged
==========  ==============================================================  ======
Multiplier  Products                                                        yes
Adder       Sums, differences and negations                                 yes
Table       A select or a shift of constant data by a variable index        yes
Compare     Equality and magnitude compares, reductions                     no
Select      Multiplexers, selects and shifts of variable data               no
Logic       AND, OR, XOR, XNOR and NOT on words                             no
==========  ==============================================================  ======

An index step is an adder that adds a constant to the value of one register,
such as a counter's increment or a fold of an angle. A register whose held
arithmetic is index steps alone is an index register and is not judged: a
counter, which steps its own value and may load others, or a copy of a next
index, which steps another register and holds no table. Every other register
that holds a multiplier, an adder or a table is judged. Index copies, valid
bits, selects and plain delay registers hold none of these and are not
judged.

The check groups the registers by unit, hierarchical path without generate
or bit indices, and register name, and joins the registers named
``stage<N>_`` in one path into the group of stage N, so the lanes of one
stage form one group. Within a group, the judged registers and the others
form separate lines, and a judged line takes the worst setup slack of its
registers. The report lists every group with its class. A register whose
input is a constant has no timed path and is listed apart. The check fails
when it finds no register or no group to judge, when a register of the
units is missing from the cone list, when the setup slack of an endpoint
can't be read, and when a judged group lies outside the window.

Units
-----

.. include:: units/ingest.rst
.. include:: units/rotator.rst
.. include:: units/ifft.rst
.. include:: units/power.rst
.. include:: units/search.rst
.. include:: units/capture.rst
.. include:: units/canceller.rst
.. include:: units/sequencer.rst
.. include:: units/detect.rst
.. include:: units/registers.rst
