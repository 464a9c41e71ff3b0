Detections
~~~~~~~~~~

``u_detect`` queues the records of the own-root searches and sends them on
the detection stream (``m_axis_detection``). It holds the newest record of
an occasion back until it knows whether that record is the occasion's last,
so that ``out_last`` can be attached, and it sends one empty record for an
occasion without any.

Operation
^^^^^^^^^

The unit contains a hold register and a queue of eight entries. A record
accepted from ``u_search`` goes into the hold register, and the record held
before it moves into the queue with ``out_last`` low. When the sequencer
pulses ``occasion_end`` after the occasion's last search, the held record
moves into the queue with ``out_last`` high. If nothing is held, an all-zero
record with ``out_last`` high is queued in its place. Entry 0 of the queue
drives ``out_data`` and ``out_last``, and ``out_valid`` is high while the
queue holds an entry.

Since release 1.2, ``out_data`` also carries the sequencer's running flags
``neighbor_left`` in bits 60:59 (bit 59 for slot 0). The search writes bits
62:59 as zero, so the flags are ORed into entry 0's data at the port and are
not stored in the queue. The flags change only at ``occasion_start`` and at
the end of a neighbor search. Both come after the last record of the
occasion before has left and ahead of the first record of the occasion.
Every record of an occasion, the empty record included, therefore carries
the same flags, and ``out_data`` holds still while a record waits for
``out_ready``.

``record_ready`` is high while the queue has a free entry and no occasion
end is waiting. A full queue therefore stalls the search after nine records
(eight queued and one held). An ``occasion_end`` that finds the queue full
waits until an entry is free, and records of the next occasion are refused
until it has been queued, so every record keeps its occasion. Up to three
ends can wait, and an assertion in the RTL flags a fourth. A record accepted
in the same cycle as ``occasion_end`` belongs to the occasion that ends.

The held record enters the queue at the clock edge that takes the next
record, or at the edge after ``occasion_end`` when an entry is free, and
``out_valid`` is high from the following cycle. The last record of an
occasion therefore reaches the port two cycles after the ``occasion_end``
pulse at the earliest. After a transfer the next entry is on the port in the
following cycle, so a full queue drains at one record per cycle.

``idle`` is high when the queue is empty, no record is held and no end is
waiting. The sequencer can use it to know that every detection of an
occasion has left the block.

Reset
^^^^^

A synchronous reset empties the queue, drops the held record and any
waiting end, even while ``out_ready`` is low. The clock gate of the unit is
opened by the reset for this (design review, DR-9). ``out_valid`` and
``record_ready`` are forced low in every cycle that the reset is high, so no
record leaves or enters in reset. The ports can be used in the first cycle
after the reset ends.

Ports
^^^^^

=================  ===  =====  ==================================================
Port               Dir  Width  Function
=================  ===  =====  ==================================================
``record_valid``   in   1      Record from ``u_search``
``record_ready``   out  1      Record taken
``record_data``    in   64     Record, in the format of the window search
``occasion_end``   in   1      End of the occasion, one cycle
``idle``           out  1      Nothing queued, held or waiting
``out_valid``      out  1      ``m_axis_detection_tvalid``
``out_ready``      in   1      ``m_axis_detection_tready``
``out_data``       out  64     ``m_axis_detection_tdata``
``out_last``       out  1      ``m_axis_detection_tlast``
``neighbor_left``  in   2      Running flags from ``u_sequencer``, into bits 60:59
                               (added in release 1.2)
=================  ===  =====  ==================================================

An empty record is zero apart from bits 60:59. A record from the search has
bit 63 set, so you can tell the two apart without ``out_last``.

Unit test
^^^^^^^^^

The unit test (``make unit-detect``) drives 60 occasions and compares every
beat with the expected stream, and checks that a beat never changes while it
waits and that ``idle`` is high exactly when no record is owed. It covers
bursts, ``out_ready`` held low for 100 to 400 cycles at a time with the queue
full, occasion ends with and without records, three ends waiting behind a
full queue, an end in the cycle of the last record, a reset with five
records queued and one with a full queue and a held record (no record leaves
after either), and random traffic.
