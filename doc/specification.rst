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
