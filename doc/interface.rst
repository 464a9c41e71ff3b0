Guava-PRACH interface
=====================

This document gives what you see at the ports and registers of
``guava_prach``, fully enough to drive and check the block from outside.
Firmware programs an occasion through the register port, the front end
sends its tones on the tone stream, and the block answers with detection
records and an interrupt.

Ports
-----

=============================  ===  =====  =========  =================================================
Port                           Dir  Width  Clock      Function
=============================  ===  =====  =========  =================================================
``core_clk``                   in   1                 Core clock, 941 ps
``core_rst_n``                 in   1      async      Core reset, active low
``cfg_clk``                    in   1                 Register clock, 4 ns, asynchronous to the core
``cfg_rst_n``                  in   1      async      Register port reset, active low
``s_axis_tone_tvalid``         in   1      core_clk   Tone stream valid
``s_axis_tone_tready``         out  1      core_clk   Tone stream ready
``s_axis_tone_tdata``          in   32     core_clk   Tone, I in bits 15:0, Q in bits 31:16
``s_axis_tone_tuser``          in   2      core_clk   Antenna of the packet
``s_axis_tone_tlast``          in   1      core_clk   Last tone (beat 839) of the packet
``m_axis_detection_tvalid``    out  1      core_clk   Detection record valid
``m_axis_detection_tready``    in   1      core_clk   Detection record ready
``m_axis_detection_tdata``     out  64     core_clk   Detection record
``m_axis_detection_tlast``     out  1      core_clk   Last record of the occasion
``cfg_req``                    in   1      cfg_clk    Register request
``cfg_we``                     in   1      cfg_clk    Write when high, read when low
``cfg_addr``                   in   16     cfg_clk    Register address (one 32-bit register per address)
``cfg_wdata``                  in   32     cfg_clk    Write data
``cfg_ack``                    out  1      cfg_clk    Acknowledge
``cfg_rdata``                  out  32     cfg_clk    Read data, valid with ``cfg_ack``
``cfg_err``                    out  1      cfg_clk    Error, valid with ``cfg_ack``
``cfg_irq``                    out  1      cfg_clk    Interrupt, active high
``scan_en``                    in   1                 Scan shift enable
``scan_in``                    in   8                 Scan chain inputs
``scan_out``                   out  8                 Scan chain outputs
=============================  ===  =====  =========  =================================================

Register map
------------

Addresses count 32-bit registers. An address that is not listed returns
``cfg_err`` with read data 0, and a write to it changes nothing. A write to
a read-only register or window also returns ``cfg_err``.

==============  ====================  ======  ============================================================
Address         Name                  Access  Fields
==============  ====================  ======  ============================================================
0x0000          ID                    RO      0x4750_0001
0x0001          CONTROL               RW      bit 0 START
0x0002          STATUS                RO      bit 0 BUSY, bit 1 OCCASION_READY, bit 2 START,
                                              bits 6:4 SLOT_LOADED, bits 10:8 SLOT_IN_USE.
                                              OCCASION_READY is high while four good packets are
                                              held, from the last beat of antenna 3 until the
                                              block has read the residual for the own mirror.
0x0003          IRQ_STATUS            W1C     bit 0 DONE, bit 1 PACKET_ERROR
0x0004          IRQ_ENABLE            RW      bits 1:0
0x0005          NOISE_MEAN            RO      bits 15:0, noise mean of the last correlation pass
0x0006          ABOVE_COUNT           RO      bits 10:0, peaks above threshold in the last search,
                                              counted from 0 while a search runs
0x0007          CANCEL_CYCLES         RO      bits 15:0, cycles of the last cancel pass
0x0008          NEIGHBOR_LEFT         RO      bits 1:0 last finished occasion, bits 3:2 running occasion
0x0010          CARRIER               RW, S   bits 3:0, sector-carrier 0 to 11
0x0011          NEIGHBOR_ENABLE       RW, S   bits 1:0, neighbor slots 0 and 1
0x0012          NCS                   RW, S   bits 9:0, cyclic shift Ncs of the own root pair
0x0013          THRESHOLD_OWN         RW, S   bits 15:0, threshold factor over the noise mean, 8.8
0x0014          THRESHOLD_NEIGHBOR    RW, S   bits 15:0, threshold factor over the noise mean, 8.8
0x0015          PASS_LIMIT            RW, S   bits 2:0, cancel passes per neighbor root, 1 to 4
0x0016          IFFT_SHIFT            RW, S   bits 9:0, right shift of each IFFT butterfly stage
0x0017          POWER_SHIFT           RW, S   bits 4:0, right shift of the antenna power
0x0018          REBUILD_GAIN          RW, S   bits 15:0, canceller amplitude gain
0x0020-0x0023   ROOT_STAGE0-3         RW      staging register i holds bits 32i+31 to 32i of a root word
0x0024          ROOT_COMMIT           WO      bits 6:0 word within the slot (0 to 83), bits 9:8 slot (0 to 2)
0x4000-0x4FFF   RESIDUAL              RO      bits 11:10 antenna, bits 9:0 tone (0 to 838): the tone word,
                                              and tones 839 to 1023 return ``cfg_err`` with read data 0
0x5000-0x53FF   ROOTS                 RO      bits 9:2 word (0 to 251), bits 1:0 lane: bits 32l+31
                                              to 32l, and words 252 to 255 return ``cfg_err`` with
                                              read data 0
0x6000-0x63FF   PROFILE               RO      bits 9:0 bin: 16-bit power in bits 15:0
==============  ====================  ======  ============================================================

S marks a per-occasion register. Each is copied to its shadow when an
occasion starts, and the engine uses only the shadow.

Every per-occasion register keeps only the bits listed. A write whose kept
bits (CARRIER bits 3:0, PASS_LIMIT bits 2:0) give CARRIER above 11 or
PASS_LIMIT outside 1 to 4 returns ``cfg_err`` and changes nothing. Other
registers ignore the bits they do not have. A read of a
per-occasion register returns the value written, not the shadow. ROOT_COMMIT
returns ``cfg_err`` with read data 0 when it is read. A write returns read
data 0.

NEIGHBOR_LEFT was added in release 1.2 and is described in `Peaks left in
the residual`_. In earlier releases 0x0008 was not listed, so a read of it
returned ``cfg_err``.

Reset values
~~~~~~~~~~~~

A core reset sets every register to its reset value, the shadows included.

====================  ============  ==========================================================
Register              Reset value   Meaning
====================  ============  ==========================================================
CONTROL               0             START clear
IRQ_STATUS            0
IRQ_ENABLE            0             Interrupt masked
NOISE_MEAN            0
ABOVE_COUNT           0
CANCEL_CYCLES         0
CARRIER               0
NEIGHBOR_ENABLE       0             No neighbor slot, so a default occasion needs only slot 2
NCS                   13
THRESHOLD_OWN         0x0600        6.0 times the noise mean
THRESHOLD_NEIGHBOR    0x1000        16.0 times the noise mean
PASS_LIMIT            2
IFFT_SHIFT            0x3FF         Every stage shifts, so no input can overflow
POWER_SHIFT           8
REBUILD_GAIN          39993         2\ :sup:`10`/839 in U1.15, for IFFT_SHIFT 0x3FF
ROOT_STAGE0-3         Unknown       Write all four before a commit
NEIGHBOR_LEFT         0             No peaks left (added in release 1.2)
====================  ============  ==========================================================

The loaded flags (STATUS bits 6:4) are clear after a core reset. The
contents of the root bank survive a core reset but cannot be used until the
slots are committed again. NEIGHBOR_LEFT is held in the core and only the
core reset clears it. The register port reset leaves it unchanged.

Register port
-------------

The port uses a four-phase handshake on ``cfg_clk``:

#. You raise ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata``,
   and hold all four until ``cfg_ack`` rises.
#. The block raises ``cfg_ack``. ``cfg_rdata`` and ``cfg_err`` are valid
   from that cycle and hold until the next acknowledge.
#. You lower ``cfg_req``.
#. The block lowers ``cfg_ack`` in the cycle after it sees ``cfg_req`` low.
   You may raise the next request in the cycle after ``cfg_ack`` falls.

Every request gets exactly one acknowledge. ``cfg_err`` high means that the
access was refused or did not take place. A register access takes about
five cycles of ``cfg_clk`` from the edge that takes ``cfg_req`` to
``cfg_ack``. A window read or a root commit may take a few core cycles
longer, because it waits for a free cycle of the bank.

Interrupt
~~~~~~~~~

``cfg_irq`` is high while any bit of IRQ_STATUS is set and enabled in
IRQ_ENABLE. It follows a change of IRQ_STATUS or IRQ_ENABLE within four
cycles of ``cfg_clk``. DONE is set when an occasion has finished, after its
last record has been accepted. PACKET_ERROR is set by every packet error on
the tone stream. You clear a bit by writing 1 to it.

Running an occasion
-------------------

An occasion is one set of four antenna packets, processed with one set of
settings and roots. To run one:

#. Write the per-occasion registers.
#. Load the root slots that the occasion uses (see `Loading roots`_). These
   are slot 2 and each neighbor slot enabled in NEIGHBOR_ENABLE.
#. Write 1 to START.
#. Send the four packets on the tone stream, before or after these steps.

The occasion starts when its four packets are in and START is set. At the
start, every per-occasion register is copied to its shadow and START is
cleared, so you can program the next occasion at once. The block then works
through the neighbor slots 0 and 1 that are enabled and then the own slot
2. It waits for each slot's loaded flag before it uses the slot, and clears
the flag when it has finished with the slot, so you can load the next
carrier's roots into a slot as soon as its flag is clear. After the own root
and mirror it sends the records and sets IRQ_STATUS.DONE.

STATUS.BUSY is high from the start of an occasion until DONE is set. While
it is high, the windows return ``cfg_err``. After DONE, NOISE_MEAN and the
PROFILE window hold the own mirror's correlation pass, ABOVE_COUNT holds the
own mirror's search, CANCEL_CYCLES holds the last cancel pass, and bits 1:0
of NEIGHBOR_LEFT hold the occasion's neighbor flags. All but NEIGHBOR_LEFT
hold only until the next occasion starts, which can be the cycle after DONE,
so leave START clear until you have read them.

Loading roots
~~~~~~~~~~~~~

A root slot holds 84 words of 128 bits. Word w holds the stored angles of
tones 10w to 10w+9 at bits 12p+11 to 12p. To write a word, write its four
32-bit parts to ROOT_STAGE0 to ROOT_STAGE3 and then write ROOT_COMMIT with
the slot and the word index. The commit writes the word into the root bank.
A commit of word 83 sets the slot's loaded flag, so commit word 83 last.

A commit returns ``cfg_err`` and writes nothing when:

* The slot is 3 or the word index is above 83.
* The slot's loaded flag is set.
* The slot is in use (STATUS.SLOT_IN_USE).

Tone stream
-----------

The stream is AXI4-Stream on ``core_clk``. A beat is taken in a cycle in
which ``s_axis_tone_tvalid`` and ``s_axis_tone_tready`` are both high. Send
each antenna as one packet of 839 beats, tone 0 first, with the antenna in
``s_axis_tone_tuser`` on every beat and ``s_axis_tone_tlast`` on beat 839.
Send the antennas of an occasion in the order 0, 1, 2, 3.

``s_axis_tone_tready`` is low in the cycle after every beat with
``s_axis_tone_tlast``. After the last beat of antenna 3 it stays low while
the block holds the occasion, that is until the block has read the residual
for the own mirror. The next occasion's tones can therefore arrive while the
block still searches the own mirror and sends the records.

A packet error is any of these:

* A packet that starts with an antenna other than the next one expected.
  An antenna-0 packet always starts a new occasion, but it counts as an
  error when it cuts short an occasion that has one to three good packets.
* A change of ``s_axis_tone_tuser`` within a packet.
* ``s_axis_tone_tlast`` before beat 839, or missing on beat 839.

On a packet error the block sets IRQ_STATUS.PACKET_ERROR, clears START and
clears the loaded flags of the slots that are not in use, because the
programmed occasion no longer matches the tones that will arrive. It then
accepts and discards every beat up to the next antenna-0 packet, and reports
no further error until then. An occasion with an error never starts. You
reprogram the carrier that arrives next and set START again.

Detections
----------

The detection stream is AXI4-Stream on ``core_clk`` with 64-bit records.
Each occasion sends one record for every window of the own root or mirror
that holds a peak, the root's records first, each in window order. The last
record of an occasion has ``m_axis_detection_tlast`` high. An occasion
without a detection sends one empty record with ``m_axis_detection_tlast``
high. It is zero apart from bits 60:59. Up to release 1.1 the empty record
was all zero.

==========  ======================================================================
Bits        Field
==========  ======================================================================
63          1 for a detection, 0 for the empty record
62:61       0
60:59       Neighbor peaks left in the residual, bit 59 for slot 0 and bit 60 for slot 1
            (added in release 1.2)
58:55       CARRIER of the occasion
54:53       Root slot, always 2
52          Mirror root
51:42       Window index
41:32       Delay within the window, in bins
31:16       Noise mean of the pass
15:0        Peak power
==========  ======================================================================

``m_axis_detection_tready`` may be low at any time. The block keeps up to
eight records, and the search waits while they are not taken. DONE is set
only after the occasion's last record has been taken.

Peaks left in the residual
~~~~~~~~~~~~~~~~~~~~~~~~~~

Added in release 1.2. Each neighbor slot has a flag that shows whether its
root pair left strong peaks in the residual on which the own root pair is
detected. The flag of slot s is set at the end of the search of the slot's
root or mirror when the search counts more qualifying peaks above
THRESHOLD_NEIGHBOR than its ranked list keeps. The cancel passes remove
every listed peak, so a set flag means that the others were never
cancelled. The peak rule and the length of the list are given in the
specification, section Window search. The own slot 2 never sets a flag, and
a slot left off in NEIGHBOR_ENABLE is not searched and keeps its flag clear.
Both flags are cleared when an occasion starts.

Every record of an occasion, the empty record included, carries the
running flags in bits 60:59. The neighbor searches end before the
occasion's first record, so all records of one occasion carry the same
value.

=====  =====================================================================
Bits   NEIGHBOR_LEFT (0x0008, read-only)
=====  =====================================================================
0      Slot 0, last finished occasion
1      Slot 1, last finished occasion
2      Slot 0, running occasion
3      Slot 1, running occasion
31:4   0
=====  =====================================================================

Bits 3:2 are copied to bits 1:0 when an occasion finishes, at the clock edge
that sets DONE. Bits 1:0 then hold until the next occasion finishes and are
cleared only by a core reset, so read them after DONE. Bits 3:2 can't be
used for this, because the next occasion can start in the cycle after the
last one finishes when START and its four packets are already waiting, and
the start clears them long before you can answer DONE. A write to
NEIGHBOR_LEFT returns ``cfg_err`` and changes nothing.

Resets
------

The block has two reset inputs, ``core_rst_n`` for the core and
``cfg_rst_n`` for the register port. Each is asserted at once and released
after two edges of each clock. Hold ``core_rst_n`` low for at least two
cycles of ``core_clk`` and ``cfg_rst_n`` for at least two cycles of
``cfg_clk``, so that the bridge sees every reset on both sides. No port
takes a transfer while the logic behind it is in reset.

Core reset alone
~~~~~~~~~~~~~~~~

=====================  ===========================================================================
Port                   Effect of ``core_rst_n``
=====================  ===========================================================================
Tone stream            ``s_axis_tone_tready`` is low from the assertion, and one cycle after the
                       release. A partial or held occasion is discarded. The first beat after
                       the reset starts a packet. If the reset fell inside a packet, the rest of
                       that packet is a packet error and is dropped, with the packets up to the
                       next antenna-0 packet.
Detections             ``m_axis_detection_tvalid`` is low during the reset and after it until
                       the next occasion has a record. Records that were not taken are lost.
Register port          Every register returns to its reset value. A request that waits for the
                       core ends with ``cfg_err`` and read data 0. A request made during the
                       reset, or in the first cycles after it, waits. It is taken within six
                       cycles of ``cfg_clk`` after ``core_rst_n`` rises and performed normally.
                       An acknowledge in progress is not changed.
``cfg_irq``            Low during the reset, and after it until a new event.
=====================  ===========================================================================

A write that ends with ``cfg_err`` because of a core reset may have reached
the registers before the reset, but the reset has restored them. A request
is never performed after it has been answered, and never twice.

Register port reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  ===========================================================================
Port                   Effect of ``cfg_rst_n``
=====================  ===========================================================================
Tone stream            None. An occasion in progress goes on.
Detections             None.
Register port          ``cfg_ack`` is low during the reset. The registers keep their values. An
                       access that the core is already performing completes, but it is not
                       acknowledged. A request that is high at the third rising edge of
                       ``cfg_clk`` after ``cfg_rst_n`` rises, or earlier, is answered with
                       ``cfg_err`` and read data 0 and is not performed. A request raised later
                       is performed normally.
``cfg_irq``            Low during the reset. It follows IRQ_STATUS again within four cycles of
                       ``cfg_clk`` after the reset.
=====================  ===========================================================================

Requests that meet
------------------

==================================================  ================================================
Case                                                Outcome
==================================================  ================================================
Write of a per-occasion register while an occasion  The running occasion keeps its shadows. The
runs                                                write applies to the next occasion.
Write of a per-occasion register while START is     The write is in the occasion that starts next
set                                                 if it reaches the register before the start
                                                    cycle, and in the one after otherwise. A read
                                                    of CONTROL that returns START = 1 after the
                                                    write shows that it is in the one that starts
                                                    next.
Write of START = 1 as an occasion starts or a       START ends cleared.
packet error arrives
Write of 1 to IRQ_STATUS as the same event arrives  The bit stays set.
Commit to a slot in use or loaded                   ``cfg_err``, nothing written.
Commit of word 83 as a packet error arrives         The loaded flag ends cleared, because the error
                                                    clears it.
Commit while the engine reads the root bank         The commit waits for a free cycle and then
                                                    writes.
Window read while STATUS.BUSY is high               ``cfg_err``, read data 0.
RESIDUAL read while tones arrive                    The read returns the word as it is when the
                                                    bank is free, old or new.
Read of NEIGHBOR_LEFT that the core performs in     Bits 1:0 still hold the flags of the occasion
the cycle in which an occasion finishes             before. Bits 3:2 hold those of the occasion
                                                    that finishes.
Read of NEIGHBOR_LEFT that the core performs in     Bits 3:2 hold the flags as they were before the
the cycle in which an occasion starts               start clears them. Bits 1:0 are unchanged.
Request during the other domain's reset             See `Resets`_.
==================================================  ================================================

The RESIDUAL window shows the last occasion's final residual only until the
next occasion's tones overwrite it.

A register read returns the value that the register holds in the one core
cycle that performs the read. The two NEIGHBOR_LEFT rows were added in
release 1.2.
