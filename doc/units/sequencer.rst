Sequencer
~~~~~~~~~

``u_sequencer`` runs the passes of an occasion. It starts each unit with a
registered one-cycle ``start`` and waits for the unit's ``done``. It gives
each unit its own copy of the command settings (slot, mirror flag, pass),
loaded with the start and held until the next start of that unit, so no
sequencer register drives more than one unit. The state is one-hot.

.. rubric:: Occasion

An occasion starts when ``occasion_ready`` and ``start_pending`` are both
high and no occasion runs. ``occasion_start`` is then high for one cycle, and
the register file copies its shadows and clears START in that cycle. The
sequencer reads ``neighbor_enable`` and ``pass_limit`` from the shadows from
the next cycle on. It works through the slots in this order:

#. Neighbor slot 0, if ``neighbor_enable[0]`` is set.
#. Neighbor slot 1, if ``neighbor_enable[1]`` is set.
#. The own slot 2.

For each slot it waits until the slot's ``slot_loaded`` flag is high, then
raises the slot's ``slot_in_use`` bit and runs the root and then the mirror.
After the mirror it pulses the slot's ``slot_done`` bit and lowers
``slot_in_use`` in the same cycle, so the register file clears the loaded
flag.

=====================  ========================================================================
Step                   Commands and completion
=====================  ========================================================================
Correlation pass       ``rotator_start``, ``ifft_start`` and ``power_start`` in one cycle.
                       Complete when both ``rotator_done`` and ``power_done`` have arrived.
Search                 ``search_start``, with ``search_neighbor`` high for slots 0 and 1.
                       Complete at ``search_done``.
Capture pass k         ``rotator_start``, ``ifft_start`` and ``capture_start`` with
                       ``capture_pass`` = k-1. Complete when both ``rotator_done`` and
                       ``capture_done`` have arrived.
Cancel pass k          ``canceller_start``. Complete at ``canceller_done``.
=====================  ========================================================================

A neighbor root runs a correlation pass and a search, then capture and
cancel pass k = 1, 2, ... while ``list_length`` > (k-1)·NPEAK and
k ≤ ``pass_limit``. The own root and mirror run a correlation pass and a
search each. In the own mirror's correlation pass, ``residual_release``
pulses in the cycle after ``rotator_done``, because no later step reads the
residual. After the own mirror's search, the sequencer pulses
``slot_done[2]``, then ``detect_end`` in the next cycle, and then waits for
``detect_idle``. ``occasion_done`` pulses in the cycle after it sees
``detect_idle`` high.

.. rubric:: Peaks left in the residual

Added in release 1.2. The sequencer keeps one running flag for each
neighbor slot in ``neighbor_left``, bit s for slot s. The flag of slot s is
set in a cycle in which the sequencer is in the search step of slot s, root
or mirror, and ``search_done`` is high, when ``above_count`` is greater than
``list_length`` in that cycle. The ranked list keeps K entries (see Window
search) and the cancel passes above take every kept entry, so a set flag
means that qualifying peaks above the neighbor threshold were never
cancelled. The own slot 2 never sets a flag, and a disabled neighbor slot is
never searched.

``occasion_start`` clears both running flags. Otherwise they are only set,
so each is an OR over its slot's searches in the occasion. In the cycle of
``occasion_done`` they are copied to ``neighbor_left_last``, which is
loaded at no other time and cleared only by the reset. The copy is needed
because the next occasion can start in the cycle after ``occasion_done``
when START and its tones are already waiting, and its ``occasion_start``
clears the running flags long before firmware can answer DONE (design
review, DR-14). The records carry the running flags, and NEIGHBOR_LEFT
shows both.

.. rubric:: Outputs

======================  ==================================================================
Output                  Value
======================  ==================================================================
``occasion_start``      One cycle at the start
``engine_busy``         High from the cycle of ``occasion_start`` to the cycle of
                        ``occasion_done``, both included
``slot_in_use``         One bit, for the slot being worked on
``slot_done``           One cycle, one bit, after a slot's mirror
``residual_owner``      1 (rotator) from the start of a rotator pass to ``rotator_done``,
                        2 (canceller) from ``canceller_start`` to ``canceller_done``,
                        0 (ingest and register port) otherwise
``residual_release``    One cycle, once per occasion
``detect_end``          One cycle, after the last search
``occasion_done``       One cycle
``neighbor_left``       Running flags of slots 0 and 1, cleared at ``occasion_start``
                        (added in release 1.2)
``neighbor_left_last``  ``neighbor_left`` as it was at the last ``occasion_done``
                        (added in release 1.2)
======================  ==================================================================

.. rubric:: Handshake rules

A unit's ``done`` must be a single cycle, after its ``start``. The two
``done`` pulses of a rotator pass may come in either order and in the same
cycle. ``list_length`` must be valid from ``search_done`` until the next
``search_start``. ``search_done`` of the own slot must come after the last
record of that search has been handed to ``u_detect``.

The sequencer first looks at ``detect_idle`` in the cycle after
``detect_end``. ``u_detect`` must therefore have ``detect_idle`` low in that
cycle, as a register set at the edge that takes ``detect_end`` gives, and
hold it low until the occasion's last record has been accepted. Only if that
record has already left may ``detect_idle`` stay high.

A slot whose loaded flag never rises stalls the occasion in that slot. The
firmware can load it at any time, or reset the core.

.. rubric:: Timing

``occasion_start`` follows ``occasion_ready`` and ``start_pending`` by one
cycle, and the first ``rotator_start`` comes three cycles after
``occasion_start`` when slot 0 is loaded. A command follows the completion
of the step before it by one to three cycles, so the sequencer adds fewer
than ten cycles per root.

.. rubric:: Reset

A synchronous reset returns the sequencer to idle, lowers every output and
clears ``engine_busy``, ``slot_in_use`` and ``residual_owner``. An occasion
that was running is lost. The register file is reset with it, so START is
clear afterwards.

.. rubric:: Clock gating

The sequencer's own clock runs while ``engine_busy`` is high, while an
occasion is about to start, and during reset. The four flag registers
share this clock, which runs in every cycle that sets, clears or copies
them because ``engine_busy`` is high from ``occasion_start`` to
``occasion_done``, both included. The command settings have their own
clock gate, open in the cycles in which a command is issued.

.. rubric:: Unit test

``make unit-sequencer`` runs 24 occasions against unit models that answer
after random delays. It goes through every ``neighbor_enable`` value and
pass limits 1 to 4, draws list lengths of 0 to LIST_DEPTH, and loads one
slot only after the occasion has started. The testbench compares the order
of all commands, ``slot_done`` bits, ``residual_release``, ``detect_end``
and ``occasion_done`` against the expected schedule. It checks that every
command's settings hold until its ``done``, that ``residual_owner`` is 1
during rotator passes, 2 during cancel passes and 0 during searches, that no
slot is in use without its loaded flag, that ``occasion_done`` waits for
``detect_idle``, and that ``engine_busy`` covers the occasion. A reset in
the middle of an occasion must leave the sequencer idle.
