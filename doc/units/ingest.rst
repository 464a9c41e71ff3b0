Ingest
~~~~~~

``u_ingest`` takes the tone stream, checks each packet, packs four tones
into one residual word and writes the word into the bank of the packet's
antenna. When the four packets of an occasion are in, it holds them and
stops the stream until the sequencer has read the residual for the last
time.

.. rubric:: Ports

=======================  ===  =====  =============================================================
Port                     Dir  Width  Function
=======================  ===  =====  =============================================================
``tone_valid``           in   1      ``s_axis_tone_tvalid``
``tone_ready``           out  1      ``s_axis_tone_tready``
``tone_data``            in   32     ``s_axis_tone_tdata``
``tone_antenna``         in   2      ``s_axis_tone_tuser``
``tone_last``            in   1      ``s_axis_tone_tlast``
``residual_release``     in   1      One cycle, from the sequencer after the last residual read
``occasion_ready``       out  1      Four good packets are held
``packet_error``         out  1      One cycle for each packet error
``bank_write``           out  1      Write of one residual word
``bank_antenna``         out  2      Bank of the write
``bank_address``         out  8      Word of the write, 0 to 209
``bank_data``            out  128    Tone 4w+l in lane l (bits 32l+31 to 32l)
=======================  ===  =====  =============================================================

.. rubric:: Packets

A packet is 839 beats of one antenna, with ``tone_antenna`` constant and
``tone_last`` on beat 839 only. The antennas of an occasion arrive in the
order 0, 1, 2, 3. Beat n of a packet is tone n. The unit collects four beats
in four lane registers and writes the word after its fourth beat. Word 209
holds tones 836 to 838, and its lane 3 is written as zero.

The unit checks each beat against the packet it belongs to. The first beat
after a ``tone_last``, and the first beat after reset, starts a packet.

========================================  ==========================================================
Case                                      Result
========================================  ==========================================================
Antenna 0 when antenna 0 is expected      Starts an occasion
Antenna 1 to 3 as expected                Continues the occasion
Antenna 0 in the middle of an occasion    Error, and the partial occasion is discarded. The packet
                                          starts a new occasion.
Any other antenna                         Error, dropped
``tone_antenna`` changes in a packet      Error, dropped
``tone_last`` before beat 839             Error, dropped
No ``tone_last`` on beat 839              Error, dropped, and the packet ends at the next
                                          ``tone_last``
========================================  ==========================================================

After an error the unit drops every packet up to the next antenna-0 packet,
and reports no further error while it drops. A dropped packet is accepted
and discarded. Its words, and the words of a packet up to its error, may
reach the banks, but the next good occasion writes all 210 words of every
antenna again.

.. rubric:: Flow control

``tone_ready`` is a register ANDed with the synchronized reset, so no beat
is taken in a cycle in which the core is in reset. The register is low in
the cycle after every accepted last beat, because the packet check comes one
cycle later, and it stays low from there while an occasion is held. An
occasion is held from the last beat of its antenna-3 packet until
``residual_release``. The stream therefore loses one cycle per packet, and a
complete occasion waiting for START or for the engine is never overwritten.

.. rubric:: Timing

Cycle t is the cycle in which a beat is accepted.

=====================================================  =============================================
Event                                                  Cycle
=====================================================  =============================================
``tone_ready`` low after a last beat                   t + 1
``packet_error`` for a bad beat                        t + 2
``bank_write`` after the beat of lane 3                t + 2
``occasion_ready`` after the last beat of antenna 3    t + 2, together with the write of word 209
``occasion_ready`` low after ``residual_release``      r + 1
``tone_ready`` high after ``residual_release``         r + 1
=====================================================  =============================================

Here r is the cycle of ``residual_release``. The sequencer starts its first
read several cycles after ``occasion_ready``, so the last write is in the
bank before it.

.. rubric:: Reset

A synchronous reset discards a partial or held occasion, clears
``occasion_ready`` and sets the unit to expect an antenna-0 packet. If the
reset falls inside a packet, the rest of that packet is taken as a new
packet, which fails the check and is reported as a packet error.

.. rubric:: Clock gating

The unit's own clock runs while a beat is offered or being checked, while a
write or error pulse is out, during ``residual_release`` and reset, and in
the cycle after a last beat. The registered beat and each of the four lanes
have their own clock gates.

.. rubric:: Unit test

``make unit-ingest`` sends random tones with random gaps in ``tone_valid``
and checks every written word against the tones sent, lane 3 of word 209
included. It runs good occasions with and without gaps, an early and a late
``tone_last``, an antenna out of order, a change of ``tone_antenna`` within
a packet, an antenna-0 packet in the middle of an occasion, a reset at beat
400 of antenna 1 and a reset while an occasion is held. Each case checks the
count of ``packet_error`` pulses, that the good occasion that follows is
held and written correctly, that ``tone_ready`` stays low for 100 offered
cycles while an occasion is held and rises after ``residual_release``, and
that ``tone_ready`` is never high during reset.
