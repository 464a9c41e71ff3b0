Guava-PRACH interface
=====================

This document gives what you see at the ports and registers of
``guava_prach``, fully enough to drive and check the block from outside.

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
                                              bits 6:4 SLOT_LOADED, bits 10:8 SLOT_IN_USE
0x0003          IRQ_STATUS            W1C     bit 0 DONE, bit 1 PACKET_ERROR
0x0004          IRQ_ENABLE            RW      bits 1:0
0x0005          NOISE_MEAN            RO      bits 15:0, noise mean of the last correlation pass
0x0006          ABOVE_COUNT           RO      bits 10:0, peaks above threshold in the last search
0x0007          CANCEL_CYCLES         RO      bits 15:0, cycles of the last cancel pass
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
0x4000-0x4FFF   RESIDUAL              RO      bits 11:10 antenna, bits 9:0 tone (0 to 838): the tone word
0x5000-0x53FF   ROOTS                 RO      bits 9:2 word (0 to 251), bits 1:0 lane: bits 32l+31 to 32l
0x6000-0x63FF   PROFILE               RO      bits 9:0 bin: 16-bit power in bits 15:0
==============  ====================  ======  ============================================================

S marks a per-occasion register. Each is copied to its shadow when an
occasion starts, and the engine uses only the shadow.
