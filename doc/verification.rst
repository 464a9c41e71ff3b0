Verification
============

The top-level testbench drives ``guava_prach`` through its ports alone, as
the baseband SoC would: a tone-stream source, a detection sink with
backpressure, a firmware host on the register port and the two reset
inputs. It is written from the specification and the interface
specification, and it checks the block against the reference model in
``model/``. Each run loads its case files from ``tests/cases/``, plays one
to six occasions, and ends with ``BENCH PASS`` when every check held.

Running the testbench
---------------------

You regenerate the case files with ``make cases`` whenever the model
changes, and commit them with the model. The make targets below run the
testbench in the four-state simulator from the project root and keep each
log under ``build/tb/``.

======================  =========================================================
Target                  Action
======================  =========================================================
``make bench``          Every run in turn
``make bench-RUN``      One run, for example ``make bench-workload``
``make xcheck``         The four-state check of the control outputs after reset
======================  =========================================================

Sign-off builds the same testbench in Verilator and runs each entry of the
``bench`` list in ``design.json``. A run is chosen and set up by plusargs.

=======================  ===============  ==================================================
Plusarg                  Default          Meaning
=======================  ===============  ==================================================
``+test=RUN``            ``workload``     The run, from the table of runs below
``+period_ns=P``         0.941            Period of ``core_clk``, in ns
``+cfg_period_ns=P``     4.0              Period of ``cfg_clk``, in ns
``+seed=N``              1                Seed of the tone gaps and the ready pattern
``+cases=DIR``           ``tests/cases``  Folder of the case files
=======================  ===============  ==================================================

How the testbench works
-----------------------

=====================  ==================================================================================
Part                   Function
=====================  ==================================================================================
Tone driver            Sends the beats of ``tones.hex`` on ``s_axis_tone``, with random gaps on request.
                       It holds a beat until it is taken, and keeps offering across a core reset.
Detection monitor      Drives ``m_axis_detection_tready`` always high, randomly, in long low stretches
                       or held low. It checks that a waiting record holds its data and ``tlast``.
Scoreboard             Compares every record taken, all 64 bits and ``tlast``, in order, with
                       ``records.hex``. A record with nothing expected fails.
Register host          Runs the four-phase handshake on the falling edge of ``cfg_clk``. A second
                       process checks that ``cfg_ack`` rises only on a request and falls only after
                       ``cfg_req`` has fallen, and that ``cfg_rdata`` and ``cfg_err`` hold from one
                       acknowledge to the next.
Firmware steps         Writes the settings, loads the root slots through the staging registers
                       (each slot once its loaded and in-use flags are clear), sets START, waits for
                       ``cfg_irq`` and clears IRQ_STATUS, and reads back ``reads.hex``.
Reset drivers          Assert either reset asynchronously for a set time. While a reset is held,
                       ``s_axis_tone_tready``, ``m_axis_detection_tvalid``, ``cfg_ack`` and ``cfg_irq``
                       must be low.
Watchdog               Fails a run that passes its cycle budget, or that goes 150,000 core cycles
                       without a tone, a record or an acknowledge.
=====================  ==================================================================================

Every run also reads the ID and every register with a reset value after
power-up, and checks that ``s_axis_tone_tready`` is low in the cycle after a
beat with ``tlast``, that ``cfg_irq`` rises only after the occasion's last
record has been taken, and that clearing IRQ_STATUS lowers ``cfg_irq``.
Every comparison prints both values, and a mismatch is an ``$error`` that
names the case, the occasion and the field.

Received tones
--------------

``model/scenario.py`` builds the tones of each antenna. Root u has the
stored angles θ(n) = round_half_up(−4096·u·n(n+1)/(2·839)) mod 4096, and its
mirror 839−u has exactly −θ(n), because the fraction never falls on a half.
A preamble at profile sample s, which may be fractional, has the tones
A·exp(jθ(n))·exp(−j2πns/839) with its own amplitude and phase on each
antenna. The sum of the preambles and seeded Gaussian noise is rounded half
up and saturated to 16-bit I and Q. Note that with these tones a mirror
preamble peaks at s itself, while the search places the mirror's windows one
sample early, so a mirror record reports a delay one sample later than a
root record at the same s.

The ``time_domain`` run builds its preambles as a UE sends them. Each
slot holds the DFT of the time-domain sequence x_u(k) = exp(−jπuk(k+1)/839)
of its root, as angles relative to tone 0. Tone n of that DFT is
X_u(0)·exp(jπum(m+1)/839) with um = n mod 839, so the angles are exact in
integers and never fall on a half. A preamble of root u or of the mirror
839−u on cyclic shift C with delay d starts from the sequence of its own
root, x((k + C − ⌊d⌋) mod 839). A direct 839-point DFT turns it into
tones, and the fraction of d is applied as a phase ramp over the tones.
The mirror's tones equal the conjugate of the root's times exp(j2πn/839),
to within 10⁻¹⁴ as ``make cases`` prints, so a mirror preamble of delay d
peaks at sample d − 1 (reference note on Zadoff-Chu root-pair allocation,
section 2, equation 10). Because the mirror's windows start one sample
early, its record reports the same delay as a root record at the same d.

The cases use these levels unless the table of runs says otherwise.

===========================  ===================================================
Item                         Value
===========================  ===================================================
Neighbor preamble            2,000 LSB per tone, times 0.85 to 1.27 per antenna
Own preamble                 22 dB below a neighbor preamble (159 LSB)
Noise                        400 LSB rms on each of I and Q
Roots                        129 and 387 (neighbor slots), 25 (own slot)
Roots of the next carrier    61 and 500 (neighbor slots), 211 (own slot)
CARRIER, NCS                 3, 13
THRESHOLD_OWN, _NEIGHBOR     0x0600 (6.0), 0x1400 (20.0)
PASS_LIMIT                   1
IFFT_SHIFT, POWER_SHIFT      0x157 (six stage shifts), 16
REBUILD_GAIN                 2,500, the value of the model for six stage shifts
===========================  ===================================================

Runs
----

==================  ========================================================================  ================================
Run                 Content                                                                   Shows
==================  ========================================================================  ================================
``workload``        One full occasion: both neighbor slots, two preambles on each of the      Occasion schedule, the limit of
                    four neighbor roots, two own preambles on the root and two on the         70,000 cycles; DR-1 (fractional
                    mirror. Roots are loaded before the tones, so the count covers the        delays)
                    engine alone. It reads back 16 tones of each antenna's residual, eight
                    profile bins, NOISE_MEAN, ABOVE_COUNT and CANCEL_CYCLES (851), and
                    prints ``FIGURE occasion_cycles``.
``passes``          Three, then five, strong preambles on neighbor root 129 with PASS_LIMIT   DR-2
                    2, then 3. The second occasion has one more capture and cancel pass,
                    and the run prints how many cycles it added. A third occasion has six
                    preambles of 4 LSB in noise of 1.5 LSB rms, with IFFT_SHIFT 0x3FF and
                    POWER_SHIFT 0, so that the offset estimate divides powers of a few
                    hundred and its last bit decides the offset. A fourth has three
                    neighbor peaks that fall in scan order at PASS_LIMIT 1, the middle one
                    with bit 10 of its power set, so that the two-entry list must keep the
                    first two.
``windows``         Own peaks half a bin either side of a window edge, at the quarter edges   DR-4; second review's window
                    (bins 256 and 512), a mirror peak at the wrap from 1023 to 0, a strong    cases
                    peak at a window start with a weaker one three bins below it, and one
                    1.5 bins below (which the ±2-bin rule removes). A second occasion has
                    one own preamble 21.6 dB stronger, between bins, whose zero-padding
                    sidelobes lie above the threshold. A third has two neighbor preambles
                    4.3 bins apart, one at the quarter edge 767.5 and one on the mirror at
                    the wrap, with residual read-back. A fourth, at Ncs = 119, has two own
                    preambles in one wide window and one between the windows. The
                    detection ``tready`` is high in a random 40% of cycles.
``reload``          The next carrier's three slots are loaded while the first occasion        DR-5
                    runs, each as soon as the sequencer releases it. A commit to a loaded
                    slot before the occasion and one to the slot in use must return
                    ``cfg_err``. Both occasions are bit-exact.
``errors``          A short packet, a long packet, a missing antenna, antennas out of order   DR-6; second review's packet
                    and another antenna on one beat of a packet, each followed by a check of  cases
                    PACKET_ERROR, ``cfg_irq``, START and the loaded flags. The first error
                    is masked in IRQ_ENABLE and must hold ``cfg_irq`` low, and a write of 0
                    to IRQ_STATUS must clear nothing. Then two packets are cut short by an
                    antenna-0 packet (also an error), after which the good occasion must
                    wait for START and run bit-exact.
``shadows``         Every per-occasion register is rewritten, 3,000 cycles apart, while an    DR-7
                    occasion runs. That occasion must match its start values, the registers
                    must read back the new values, and the next occasion must match them.
``core_reset``      Core reset at beat 400 of antenna 1, with the stream going on; with the   DR-6, DR-9; reset of each domain
                    detection queue full under backpressure and an access in flight; and      alone
                    15,000 cycles into an occasion with an access raised during the reset.
                    An access starts in the first ``cfg_clk`` cycle after the first reset,
                    and the tone and detection ports are offered a transfer in the first
                    core cycle. Every register must read its reset value after each reset,
                    no record may leave after it, and a good occasion follows bit-exact.
``cfg_reset``       Register port reset during a write of a root staging register while       Second review's bridge case;
                    tones stream in. The first request after it, raised in the first cycle,   reset of each domain alone
                    must end with ``cfg_err`` and not be performed. The cut write may land
                    at most once, no stale or repeated write may appear later, the core
                    keeps its registers, and the occasion is bit-exact. The staging
                    registers are used because the occasion does not read them.
``backpressure``    30% random gaps on the tone stream, and ``tready`` low for 200 to 3,000   Port flow control
                    cycles at a time, over an occasion with twelve own records. A second
                    occasion fills the ranked list at PASS_LIMIT 4 with ten peaks on one
                    neighbor root that rise toward the last bin, so that the last one
                    scanned is the weakest and must stay out of the four passes.
``saturation``      Two preambles of 22,400 LSB on neighbor root 129 and two on its mirror,   Saturation at each narrowing
                    so that 1,756 of the 3,356 tones are clipped and the canceller's
                    subtraction saturates 285 times. IFFT_SHIFT 0x1FF, POWER_SHIFT 20,
                    THRESHOLD_NEIGHBOR 8.0 and PASS_LIMIT 2. A second occasion on the same
                    tones sets REBUILD_GAIN 0xFFFF, POWER_SHIFT 12 and THRESHOLD_OWN 0xFFFF,
                    which saturates the captured amplitudes, the rebuilt tones and the own
                    threshold, and sends the empty record. The run then goes on, on the
                    same power-up, with the two occasions of ``time_domain`` and all of
                    their checks, so that sign-off's twelve runs carry the time-domain
                    mirror preambles onto both netlists.
``no_neighbors``    The refused accesses of the register map (unlisted address, writes to     Empty record; unused slots are
                    read-only registers and windows, CARRIER 12, PASS_LIMIT 0 and 5, bad      not waited for; register map
                    commits, a read of ROOT_COMMIT) and the unused bits of registers. Then
                    NEIGHBOR_ENABLE 0 with only the own slot loaded, after which the first
                    and last words of the slot are read back through the ROOTS window. Then
                    an occasion of noise alone, which must send one all-zero record with
                    ``tlast``. Window reads during that occasion must return ``cfg_err``.
                    A third occasion repeats the own preambles with IFFT_SHIFT 0 and
                    POWER_SHIFT 18. The strongest bins saturate in the last butterfly,
                    and their profile read-backs must give 32768.
``start_wait``      An occasion's packets are in without START. The next occasion's tones     Second review's held-occasion
                    are offered and none may be taken for 8,000 cycles. START then runs the   case
                    held occasion bit-exact, and the next one follows.
``time_domain``     Preambles built from the time-domain sequences, on stored roots that are  Mirror window offset for the
                    their DFTs (see "Received tones"). The first occasion has an own root     time-domain mirror, and its
                    preamble, a mirror-sequence preamble and a conjugate-built mirror         cancellation
                    preamble (318 LSB each) at each of the delays 0.3, 4.0, 7.3 and 11.2
                    samples. Their windows are chosen so that rounding a window start to a
                    whole bin moves it by nearly the same amount in each (−0.22 to +0.12
                    bin), which keeps equal delays at equal bin counts. The root and
                    mirror-sequence records must report the same delays (0, 5, 9 and 14
                    bins, the mirror at 0 on bin 1023), and the conjugate-built ones one
                    sample later (2, 6, 10 and 15 bins). The second occasion has two
                    preambles on each root and mirror of both neighbor slots, all from
                    sequences, and four own ones, with residual read-back. Without noise,
                    one cancel pass lowers the energy of the neighbor mirror sequences by
                    27.1 dB and of the root sequences by 29.0 dB, as ``make cases`` prints.
==================  ========================================================================  ================================

The counts of saturated tones and clamped subtractions above are printed by
``make cases`` for the ``saturation`` case. Each run ends with a line that
counts its protocol checks: the beats with ``tlast``, the stalled detection
cycles and the reset edges at which the ports were checked.

Four-state check
----------------

``tests/xcheck/xcheck_tb.sv`` runs the RTL from an unknown state in the
four-state simulator. It asserts both resets before the first clock edge
and from then on checks at every edge that ``s_axis_tone_tready``,
``m_axis_detection_tvalid``, ``m_axis_detection_tlast``, ``cfg_ack``,
``cfg_err`` and ``cfg_irq`` are known, through the release, four register
accesses and a reset of each domain alone. It prints ``XCHECK PASS`` when
none was unknown. With the reset of the bridge's acknowledge register
removed in a copy of the RTL, it fails with ``cfg_ack`` unknown from the
first edge after the release.

Limits of the testbench
-----------------------

The testbench sees only the ports, so some rules are checked indirectly:

* The canceller's write-back distance D is not visible. CANCEL_CYCLES must
  read 851, and the residual read-back is bit-exact, while the RTL assertion
  checks D itself.
* That the detection queue holds eight records is shown only by the
  search stalling under backpressure and by the records that follow.
* Which entries the ranked neighbor list held is shown through the
  residual read-back and the own records, not directly.
* ``m_axis_detection_tdata`` and ``tlast`` are not checked while
  ``tvalid`` is low, because the interface does not define them there.
* The reload of the own slot cannot start before the occasion that uses it
  has finished, so in the ``reload`` run the next occasion waits for it
  (about 12,500 cycles at 4 ns per register cycle).

Mutation check
--------------

The mutation check of sign-off, run by ``make ci`` on a clean clone of
commit 78e80ef (run CI-1 of the README), caught 28 of the 30 mutants drawn
over all modules (the bar is 85%) and 18 of the 20 drawn in control logic
(the bar is 70%). An earlier run caught 25 of 30. Its survivors in the
offset estimator's divisor and in the ranked list's insert test are caught
by the third occasion of ``passes``, and a survivor in the packet check is
caught since the ``errors`` case changes the antenna on a single beat.

Four survivors are left, because sign-off runs only the top-level
testbench on a mutant. Each of them was applied by hand to a copy of the
RTL and run through the unit test of its unit, and the unchanged RTL passes
both unit tests. Two of the four are caught there.

=====================================================  ==========================  ===================================================
Survivor                                               Settled by                  Result
=====================================================  ==========================  ===================================================
``'|twiddle_active'`` stuck at 0 in the IFFT enable    ``make unit-ifft``          Caught: 321 outputs with the wrong latency, the
                                                                                   first ``pass 2 output 21: latency 64 cycles``
``u_power.read_capture`` stuck at 1                    ``make unit-power``         Caught: 6,417 errors, the first on access 257 of
                                                                                   pass 0, a write with unknown data
``u_ifft.u_butterfly9.stage2_valid`` stuck at 0        Proof at the top's ports    No answer within 1,200 s, left as a survivor
``u_ifft.restart_unit`` stuck at 0                     Proof at the top's ports    No answer within 1,200 s, left as a survivor
=====================================================  ==========================  ===================================================

The twiddle term holds the IFFT clock on while a sample is in a twiddle
multiplier and in no butterfly. That happens only with an input gap of
more than a few cycles, which the third pass of the IFFT unit test gives.
Without the term the sample stops until the next input, and leaves late.
The rotator sends each pass without gaps, so the top-level runs never
reach this case. A proof of this mutant at the top's ports, run as
described below, ended without an answer as well.

The stored profile word of the power unit is captured in the cycle after
the read. Stuck at 1, the capture repeats in every cycle, so a gap between
lane 0 and lane 3 of a word replaces the word with whatever the read data
shows by then. The unit test drives the read data unknown in every cycle
except the one after a read, as the unit's ports allow. At the top level
the memory holds its read data until the next access, and no other unit
may access the profile bank during a pass, so the testbench cannot see it.

The other two change IFFT outputs only while ``out_valid`` is low, where
the unit defines none of them. Without the ``stage2_valid`` term, the
unit clock stops one edge early after the last sample of the zero block,
so ``out_data`` keeps its last value instead of one more sum or difference.
Without ``restart_unit``, the restart flags wait for the next edge of the
unit clock, which is the edge of the first input, so ``out_bin`` and
``out_antenna`` keep the values of the previous pass until then instead of
returning to 0. The power and capture units read these ports only with
``out_valid``. A test that checks them while ``out_valid`` is low would pin
down values that the unit leaves open, so none was added.

Both mutants were therefore given to the equivalence checker at the top's
ports, with the settings of ``make equivalence``: the reference from the mutated
RTL, against the placed netlist that the unchanged RTL is proved against,
from both resets and with ``scan_en`` held at 0. You can repeat it for a
mutated copy of the project with
``make -f Makefile -f tools/mutant_equiv.mk equivalence-mutant MUTANT_ROOT=DIR``.
Both runs used up their 1,200 s without finding a relation between the
registers, while the unchanged RTL was proved in 129 s with the same job.
A mutant that the testbench catches (the write strobe of the register
block stuck at 0) also ended without an answer, so at the size of the
whole block the check finds neither a proof nor a difference for such a
change. Neither mutant counts as proved, and both remain survivors of the
check. The reading above is the only argument that they are equivalent.

Other draws
~~~~~~~~~~~

Sign-off's mutants are one draw of its seed. Two further draws (``--seed
2`` and ``--seed 3``), run on the testbench before the tests below, left
14 survivors. Each was applied by hand to a copy of the RTL, as its netlist
change reads, and run through the twelve runs. Three got a better test,
which fails with the mutation and passes without it:

==============================================================  ========================================================
Survivor                                                        Test that now catches it
==============================================================  ========================================================
Seed 2: the real saturation value of the last butterfly's       Third ``no_neighbors`` occasion without IFFT shift,
narrowing, bit 0 inverted                                       which saturates that stage: ``read 61af: got 00007fff,
                                                                expected 00008000``
Seed 2: bit 10 of a new peak's power stuck at 0 into list       Fourth ``passes`` occasion, three falling peaks at
entry 1                                                         PASS_LIMIT 1: ``read 0005: got 00000021, expected
                                                                0000001b``
Seed 3: ``~valid`` stuck at 1 in an entry's insert test         Second ``backpressure`` occasion, a full list at
(entries 4 to 7)                                                PASS_LIMIT 4 with the weakest peak scanned last: 73
                                                                errors for each of the four entries
==============================================================  ========================================================

The others are left, each with the argument from the RTL that it cannot be
seen at the ports. None of them was proved.

* Not observable (equivalent at the ports): ``input_position[6]`` inverted
  in the IFFT's block count, which is read only where both counts agree;
  the canceller's constant clock gate always enabled, whose registers load
  only values that change at ``launch``; the profile memory enabled in
  every cycle, whose read data every user takes only after its own read;
  bit 0 of the first butterfly's write pointer inverted, which alternates
  with the reads so that every write lands at the same address;
  ``u_ifft.u_delay64`` written in every cycle, whose extra words are
  rewritten before they are read; the sequencer's pass limit term, which
  the list length already implies; the capture estimator's divisor loaded
  on every result, since the divide step reads it only after the center
  group; the rotator's run flag held, which adds root reads and nothing
  else; the reset value of a bridge synchronizer's first stage, which
  delays one request by a cycle at most; and the capture multiplier's
  valid flag set at reset or flush, which repeats a product into a
  register that is reloaded before use.
* Of the same kind as the default draw's ``stage2_valid`` survivor: the
  reset or restart condition of ``u_butterfly9.stage2_valid`` inverted,
  which changes only the unit clock's enable.

After these tests, on release 1.1 (``--only drc,mutants``, each with its
own output folder), the seed 3 draw passes, with 27 of 30 caught (90.0%)
and 19 of 20 in control logic, and the seed 2 draw fails its first bar,
with 25 of 30 caught (83.3%, against 85%) and 18 of 20 in control logic:
its five survivors over all modules are among those argued above. The
mutants of each draw and their verdicts are listed in ``runs/draws``.

Results
-------

The table gives the last run of every case against the RTL of release
1.1, in the Verilator build that sign-off uses (S16). Cycles are core
cycles of the whole run, and the time is the run's processor time on one
thread. The twelve runs took 13.9 s together, under sign-off's 40 s.

==================  ======  ===========  ========
Run                 Result  Cycles       Seconds
==================  ======  ===========  ========
``workload``        pass    106,823      0.80
``passes``          pass    230,475      1.83
``windows``         pass    143,286      1.39
``reload``          pass    181,964      1.51
``errors``          pass    63,457       0.43
``shadows``         pass    169,017      1.34
``core_reset``      pass    130,645      1.05
``cfg_reset``       pass    63,184       0.46
``backpressure``    pass    115,389      0.90
``saturation``      pass    218,220      2.28
``no_neighbors``    pass    85,238       0.75
``start_wait``      pass    84,149       1.16
``time_domain``     pass    106,237      1.3
==================  ======  ===========  ========

The ``workload`` run measured 65,620 cycles from the first tone taken to the
last record taken, against the limit of 70,000. In the ``passes`` run the
extra capture and cancel pass added 6,202 cycles. In the ``reload`` run the
second occasion took 76,125 cycles, of which about 12,500 were spent
waiting for the own slot. Sign-off's bench takes at most twelve runs, so
``time_domain`` is not in its list in ``design.json``; its two occasions
run a second time at the end of the ``saturation`` run, after that run's
own two occasions and a check that none of their records is left, on the
same power-up: each occasion programs its own settings and root slots, and
every record and read-back of both cases is compared. The ``saturation``
run thus takes 218,220 cycles, 112,000 of its own and 106,000 of the
time-domain occasions, and sign-off simulates the time-domain mirror
preambles on the RTL and on both netlists. ``time_domain`` stays a run of
its own in ``make bench``, and its row in the table comes from a Verilator
build with the same options outside sign-off. All thirteen runs
also pass in the four-state simulator (``make bench``, which CI runs), and
the four-state check passes (``make xcheck``).

The joined run catches a wrong time-domain record: with the lowest bit of
the first expected record of the time-domain case's first occasion
inverted in a copy of the case files, the ``saturation`` run stops with
``time_domain: occasion 0 record 0: got 81c00000001302e3 ... expected
81c00000001302e2`` and prints ``BENCH FAIL 1 errors``.

A wrong expected value is caught: with one bit of the third expected record
of ``workload`` inverted in a copy of the case files, the run stops with
``occasion 0 record 2: got 81d0a404000900eb ... expected 81d0a404000900ea``
and does not print ``BENCH PASS``.

Neighbor peaks left
-------------------

The neighbor-left flags came with functional ECO 1 in release 1.2, whose
patches are now part of the sources, so the testbench, the cases and the
unit tests below run on the RTL directly. The "Result against the RTL of
release 1.1" column gives what each check printed on the RTL before the
flags, from the run that introduced it.

From release 1.2 the block flags a neighbor slot whose root or mirror
search counted more peaks above THRESHOLD_NEIGHBOR than its ranked list
kept (ABOVE_COUNT greater than the list length). The model sets the flag of
the slot for the occasion, puts the flags in bits 60:59 of every record of
that occasion, the empty record included, and gives the value of
NEIGHBOR_LEFT (0x0008). Every occasion that runs reads NEIGHBOR_LEFT under
mask 0xF after its DONE, and NEIGHBOR_LEFT is among the reset values that
every run checks after power-up and after each core reset. The records are
compared in all 64 bits as before, so bits 60:59 are checked in every run.

======================================  ==========================================  ===================================================
Check                                   Run and occasion                            Result against the RTL of release 1.1
======================================  ==========================================  ===================================================
Root search keeps 2 of 3 peaks, slot 0  ``passes`` occasion 3; also occasion 2      Records read ``neighbor left 00``, expected 01.
alone                                   (6 of 7) and ``backpressure`` occasion 1    NEIGHBOR_LEFT read 0 with ``cfg_err``, expected 5
                                        (8 of 10)
Flag from the mirror's search alone     ``windows`` occasion 4: two preambles on    4 records with 00, expected 01; read 0, expected 5
                                        root 129, three on its mirror
Both slots                              ``cfg_reset`` occasion 1: three preambles   4 records with 00, expected 11; read 0, expected F
                                        on root 129 and on mirror 452
Disabled slot stays clear               ``windows`` occasion 4: three preambles on  Fails through the slot 0 flag and the read only,
                                        root 387 with NEIGHBOR_ENABLE 1             because the old RTL has no flag of slot 1 to set
Empty record carries the flag           ``passes`` occasion 3, ``backpressure``     ``got 0000000000000000, expected 0800000000000000``
                                        occasion 1
Back to back under held backpressure    ``backpressure`` occasions 2 and 3          ``read 00000000, expected 00000001`` after the
(DR-14)                                                                             first DONE, and 6 records with 00
Running flags cleared at a start, set   ``core_reset`` occasions 4 and 5            ``cfg_err`` on each read, and the first access
by a search, cleared by a core reset                                                after the reset reads 00000000 with ``cfg_err``
Kept across a register port reset       ``cfg_reset`` after occasion 1              Read 0, expected F
Write of NEIGHBOR_LEFT refused          ``no_neighbors`` register rules             Passes, because 0x0008 was unlisted before
Reset value 0                           Every run                                   ``read 0008: cfg_err 1, expected 0``
======================================  ==========================================  ===================================================

In the back-to-back case, ``m_axis_detection_tready`` is held low from the
first START until the six records of occasion 2 are queued, the roots and
tones of occasion 3 are in and START is set again (STATUS reads 0x57). The
records are then released. Occasion 3 starts right after the DONE of
occasion 2, so the read after that interrupt must give the flags of
occasion 2 in bits 1:0 and the cleared running flags of occasion 3 in bits
3:2. Of the reads of occasion 2 only its NEIGHBOR_LEFT entry is used,
because occasion 3 is already running. A register that showed only the
running flags would read 0 there. In ``core_reset``, occasion 4 runs to its
end with slot 0 flagged. Occasion 5 repeats it, and the testbench waits
until NEIGHBOR_LEFT reads 1 (running flags cleared at the start) and then 5
(set again by the slot 0 search). It then asserts the core reset, and the
first access, raised during the reset, must read 0.

The unlisted-address read of the register rules now goes to 0x0009.

Six changes to a copy of the new RTL were also run, each against the runs
named:

===============================================  ==============================  ==================================================
Change                                           Runs                            First failure
===============================================  ==============================  ==================================================
Bits 1:0 of NEIGHBOR_LEFT show the running       ``backpressure``,               ``read 00000000, expected 00000001`` after the
flags                                            ``core_reset``                  first DONE
No reset of either flag register                 ``core_reset``                  Reset value ``0000000x`` at power-up, and the
                                                                                 first access after the reset reads 00000005
Flags set by root searches only                  ``windows``, ``cfg_reset``      Occasion 4 records with 00, expected 01. Occasion 1
                                                                                 records with 01, expected 11
Running flags not cleared at the start           ``backpressure``,               ``read 00000005, expected 00000001``, and the
                                                 ``core_reset``                  wait for the cleared flags never ends
Slot bits swapped                                ``passes``, ``windows``         Records with 10, expected 01
Slot 1 flag set by any slot other than 0         ``windows``                     Own-only occasion 0, records with 10, expected 00
===============================================  ==============================  ==================================================

The ``passes`` run does not catch the missing clear at the start, because
its occasions 2 and 3 both flag slot 0, and ``cfg_reset`` does not catch
swapped slot bits, because its occasion flags both slots.

The testbench cannot place a register access so that the core performs it
in the cycle of ``occasion_done`` or of ``occasion_start``, so those two
cycles of NEIGHBOR_LEFT are not checked. A reset of the register port alone
was not given a change that would clear the flags, and the check that a
disabled slot stays clear cannot fail on any change tried here, since a
disabled slot is never searched.

The new occasions lengthen four runs: ``windows`` to 196,251 cycles,
``core_reset`` to 213,242, ``cfg_reset`` to 128,604 and ``backpressure`` to
213,454, all in the four-state simulator; the others grow by at most 153
cycles from the extra reads, and ``passes`` stays the longest at 230,611.
Sign-off's bench ran the twelve runs on this RTL, and its gate simulation
on the synthesized and the final netlist of R102, in S21.

The unit tests of the sequencer, the detection queue and the registers
cover the new logic on their own. The sequencer test compares both flag
pairs with a model in every cycle while the search counts are drawn equal
to the list length, one above and one below it, and far above it with low
bits under it. The detection queue test checks bits 60:59 on data and empty
records for every flag value. The register test reads all sixteen values
of NEIGHBOR_LEFT, a write to it, and reads whose perform cycle lies one
cycle before, in and after ``occasion_start`` and ``occasion_done``. That
last check covers at unit level the two cycles that the top-level
testbench cannot place. Seventeen changes to a copy of the RTL (the
set condition's comparison, the clears, the copy, the slot decode, the
detection OR, the 0x0008 decode, the read-only rule and a registered read)
each failed its unit test. The register unit has no register-port reset,
so that case rests on the ``cfg_reset`` run alone.

Scan shift
----------

Sign-off does not trace the scan chains, so ``make scan-shift`` shifts a
pattern through all eight chains of a gate-level netlist and compares every
bit at the scan outputs. The script follows each chain back from
``scan_out[n]`` to ``scan_in[n]`` in the netlist, through buffers, lockup
latches and each scan flop's SI to QN, and counts the inversions on the
way. It also checks that every scan flop is on a chain and that the order
matches the stitch report. The testbench holds ``scan_en`` high and both
resets released, runs ``cfg_clk`` 2 ns behind ``core_clk`` so that the
lockup latches are exercised, and shifts a 32-bit marker and a PRBS-23
sequence into each chain.

``make scan-shift-broken`` ties the SI pin of the middle flop of chain 3 to
0 in a copy of the netlist, and passes only if chain 3 fails and the other
seven pass. CI runs both on the placed netlist.

===========================  ============================================  ======
Netlist                      Result                                        Layout
===========================  ============================================  ======
Final                        8 of 8 chains pass, 2,623 to 2,625 flops      R102
Final, chain 3 cut           chain 3 fails alone                           R102
Final                        8 of 8 chains pass, chain 3 with 2,671 flops  E1
Final, chain 3 cut           chain 3 fails alone                           E1
Final                        8 of 8 chains pass                            R99
Final, chain 3 cut           chain 3 fails alone                           R99
Final                        8 of 8 chains pass, 2,816 to 2,820 bits each  R26
Final                        8 of 8 chains pass                            R24
Final                        8 of 8 chains pass                            R21
Final, chain 3 cut           chain 3 fails alone, 2,025 mismatches         R21
===========================  ============================================  ======
