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

The stage-slack check takes the registers named ``stage<N>_`` in the three
units, and the ``value`` registers of the sine and cosine table columns,
which hold the table's output one stage after its index (stage 2). It groups them by unit, hierarchical path without generate indices,
and stage number, so the lanes of one stage form one group. For each data
pin it traces the fan-in cone on the routed netlist back to the previous
register rank and sorts the cells of the cone by library cell:

============  =============================================================  ==========
Role          ASAP7 cells                                                    Counted
============  =============================================================  ==========
Adder         FA, HA, MAJ, MAJI, XOR2, XNOR2                                 yes
Logic         AND, OR, NAND, NOR, AO, OA, AOI, OAI, A2O1A1I, A2O1A1O1I,      yes
              O2A1O1I
Buffer        BUF, INV, CKINVDC, HB                                          no
Constant      TIEHI, TIELO                                                   no
Cone start    flops, latches, clock gates, memories and input ports          as inputs
============  =============================================================  ==========

A group holds arithmetic when one of its cones contains four or more adder
cells. Otherwise it holds a table when one of its cones decodes six or more
inputs through at least as many logic cells. The address bits of a table
reconverge across its decode, whereas a select or a one-hot mux needs fewer
cells than it has inputs. Only arithmetic and table groups are held to the
window. The check fails when it finds no stage register or no group to
judge, when the setup slack of an endpoint can't be read, when a cone
reaches a cell or an undriven net that it can't classify, and when a judged
group lies outside the window.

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
