Register port
~~~~~~~~~~~~~

The register port has two units. ``u_bridge`` runs the four-phase handshake
on ``cfg_clk`` and carries each access into the core domain. ``u_registers``
holds the registers of the interface specification in the core domain,
performs the access and reaches the banks through the bank port of
``u_bank_select``.

.. rubric:: Access between the units

The bridge gives ``access_request`` for one cycle and holds
``access_write``, ``access_address`` and ``access_write_data`` from before
the request until the next one. The register file answers each request with
exactly one ``access_done`` pulse and holds ``access_read_data`` and
``access_error`` from that pulse until the next request. A request never
comes while an access is in progress. Writes and errors return read
data 0.

Cycle q is the cycle of ``access_request``, g the cycle in which
``bank_grant`` is high.

=======================  =====================  ============================================
Access                   ``access_done``        Bank port
=======================  =====================  ============================================
Register read or write   q + 3                  Not used
Error                    q + 3                  Not used
ROOT_COMMIT              g + 1                  ``bank_request`` from q + 3 until g, write
Window read              g + 2                  ``bank_request`` from q + 3 until g, data in
                                                the cycle of ``bank_read_valid``
=======================  =====================  ============================================

The bank select grants only cycles that the engine leaves free. A grant
normally follows within a few cycles, because ingest writes a residual bank
at most once in four cycles, the rotator and canceller read one root word
for ten tones, and a window read is only accepted while the engine is idle.
A window read is checked against ``engine_busy`` when it is decoded. It
then completes even if an occasion starts while it waits for its grant,
because no unit writes a bank in the first cycles of an occasion.

.. rubric:: Register file

The captured address is decoded in the cycle after the request into
one-hot register selects, the access class and the bank command, which are
registered. The access is performed in the next cycle, so a register write
takes effect at the end of cycle q + 2. The decode and the read multiplexer
are in separate stages to keep each within the stage budget. The
per-occasion registers have a working copy, which the port reads and writes,
and a shadow, which drives the engine and loads from the working copy in the
cycle of ``occasion_start``. Each working copy and each staging register has
its own clock gate, which opens only for its write, so no select drives a
load multiplexer. The staging registers have a second select for their
upper half, which keeps every select at 17 loads or fewer. The lane of a
window read and the source of the result are chosen by one-hot selects with
one copy for each byte of the result, because synthesis may tie one select
to two inputs of a cell. The bank command carries the bank select twice,
to keep each register within the fanout limit of 24 sinks.
``bank_select`` drives the grant and hit decode of ``u_bank_select``, and
``bank_lane_select`` only the sixteen byte-lane copies of its read data
select. The root commit computes the word address 84·slot + index at
decode and writes the four staging registers as one 128-bit word.

NEIGHBOR_LEFT (0x0008) was added in release 1.2. It has no decoded select
and no flops of its own. Its hit is decoded from the captured address, which
holds from the request to the result, and gates ``neighbor_left`` and
``neighbor_left_last`` from the sequencer into bits 3:2 and 1:0 of the read
multiplexer. The hit counts as read-only, so a write gets ``cfg_err``. The
value is sampled in cycle q + 2 like the other plain registers, which gives
the outcomes in the interface specification, section Requests that meet.
The flags are held in the sequencer in the core domain, so the register
port reset does not touch them.

The loaded flags follow these rules in every cycle:

* A commit of word 83 sets the slot's flag in the cycle of its grant.
* ``slot_done`` clears the flag of its slot.
* ``packet_error`` clears the flags of every slot whose ``slot_in_use`` bit
  is low. A clear wins over a set in the same cycle.

``irq`` is a register, one cycle behind IRQ_STATUS and IRQ_ENABLE, so the
bridge can synchronize it.

.. rubric:: Bridge

The bridge keeps the host's request in ``cfg_clk`` flops and crosses the
clock domains with two toggles and a synchronized interrupt. Every crossing
ends in a flop, so the ports are timed only against ``cfg_clk``.

======================================  =========  =========  ==================================
Signal                                  From       To         Scheme
======================================  =========  =========  ==================================
``request_toggle``                      cfg_clk    core_clk   Synchronizer ``u_request_sync``
``hold_write``, ``hold_address``,       cfg_clk    core_clk   Qualified, captured by
``hold_data``                                                 ``u_registers`` at
                                                              ``access_request``
``return_toggle``                       core_clk   cfg_clk    Synchronizer ``u_return_sync``
``access_read_data``, ``access_error``  core_clk   cfg_clk    Qualified, loaded into
                                                              ``host_read_data`` and
                                                              ``host_error`` when the return
                                                              toggle arrives
``core_irq``                            core_clk   cfg_clk    Synchronizer ``u_irq_sync``, which
                                                              drives ``cfg_irq`` through a mask
                                                              of both resets
======================================  =========  =========  ==================================

The held request is stable from the ``cfg_clk`` edge that flips
``request_toggle``, and the core captures it at least three ``core_clk``
edges later. The read data and error are stable from the ``core_clk`` edge
before the return toggle flips, and the bridge loads them at least two
``cfg_clk`` edges later. A ``set_max_delay`` of one core period on the
qualified paths therefore covers both.

``cfg_ack`` and ``cfg_irq`` are masked by the synchronized resets, so they
fall as soon as a reset is asserted. On the ``cfg_clk`` side the bridge is
idle, waiting for the core, or acknowledging. It accepts ``cfg_req`` when
idle and when the core is out of reset, captures the request and flips
``request_toggle``. It raises
``cfg_ack`` when the return toggle arrives, and lowers it in the cycle after
it sees ``cfg_req`` low. On the ``core_clk`` side the bridge turns a new
toggle value into ``access_request`` and flips ``return_toggle`` at
``access_done``.

.. rubric:: Resets in the bridge

Both halves see both resets. ``core_reset_in_cfg`` passes through one more
synchronizer (``u_core_down_sync``), so the handshake acts on a clean level.

================================  ===============================================================
Reset                             Effect in the bridge
================================  ===============================================================
``cfg_reset``                     The ``cfg_clk`` half returns to waiting with an error pending,
                                  so a request that is high when it leaves reset gets ``cfg_err``
                                  and is not sent. The toggles clear on both sides.
``core_reset``                    The core half absorbs any request toggle that arrives while it
                                  is in reset and sends nothing. The ``cfg_clk`` half answers a
                                  request that is waiting for the core with ``cfg_err`` and
                                  accepts no new request until the core is out of reset.
``cfg_reset_in_core``             The core half sends no request. An access that the register
                                  file has already started finishes, but its ``access_done`` is
                                  not returned, and the next request waits until it has finished.
================================  ===============================================================

The toggles are not cleared by a core reset, because the host side may
still be waiting on them. The core half keeps one flag (``outstanding``),
cleared only by a core reset, that holds off a new request while the
register file still works on one.

.. rubric:: Clock gating

The register file has a gate for its control flops and one each for the
captured request, the decoded request with the bank command, each
per-occasion register, each staging register, the shadows and the result.
The bridge has a gate for each half's control flops, one for the held
request and one for the result. The synchronizers run on the free clocks.

.. rubric:: Unit tests

``make unit-registers`` drives the register file as the bridge does, with
the real bank select and memory models, and with random ingest, rotator and
power traffic on the banks during the bank tests. It checks the ID and the
reset value of every register, every error case of the map, the shadows
before and after ``occasion_start``, a write that meets ``occasion_start``,
START against a write and a packet error in one cycle, the interrupt mask
and a clear that meets an event, all 252 root words committed under traffic,
each refused commit, the loaded flags against ``slot_done`` and a packet
error, 120 window reads against the bank contents, the window limits, reads
while busy, and the result held for three cycles after every
``access_done``.

``make unit-bridge`` runs the bridge with both clocks, the four reset
synchronizers of the top level and a core model with random or long
latency. It makes 300 random reads and writes, checks the interrupt
crossing and its masking during each reset, and counts how often each
write reaches the core. It resets the core while the core performs a write,
at 16 points around the raising of a request, with a reset of two core
cycles at 24 points, while a request waits, in the first cycle after the
reset ends and during an acknowledge. It resets the register port while the core performs
a write and in the first cycle after the reset ends, and it resets both
together. Each case checks ``cfg_err``, that no write is performed twice or
after its error, and that the next access returns its own data.
