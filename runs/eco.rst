ECO 1
=====

ECO 1 adds the neighbor-left flags to release 1.1 as a scripted stage on its
routed database R99 (``make eco``, ``flow/eco.tcl``). E1 is that stage on
R99; the figures below are from the main build at commit ``fc2af22`` and
are the same in every later build of that code, since the stage's output
repeats byte for byte.

E1
--

The stage read R99 (database SHA-256 ``2f8c0976...60ffd1b``, DEF
``3ebd446a...464278eb``, the same files that S16 rebuilt), added the
cells by query and routed in 10 s::

   eco: core reset taken from net net3567
   eco: scan: chain 3, between u_sequencer.slot\[1\]$_SDFFE_PP1P_ and u_sequencer.mirror$_SDFFE_PP0P_
   eco: fill removed: 212 cells
   eco: nets rerouted: 103, of them 53 with wires before
   eco: fill added: 34 cells
   eco: cells added: 50

Fifty cells were added: the four flag registers (SDFHx1), 44 logic cells
and two BUFx4 that drive the flags' long wires to the port buffers on the
east edge. Each cell took the nearest run of fill wide enough, so no base
cell moved. The detailed router started from 26 markers on the new wires
and ended with none after its sixth pass. The ECO report, which compares the
two DEFs, counts 113 rerouted nets: the 103 that the stage released and ten
neighbours that the router moved. The total wire length went from
692,959 µm to 693,922 µm.

The stage's own timer, with one extraction for both corners, gives the
paths through the new nets at least +90.2 ps of setup at SS
(``u_registers.access_read_data[3]``) and +23.1 ps of hold at FF (the scan
input of ``u_sequencer.neighbor_left_last[1]``). The block's worst slack
stayed at +18.35 ps of setup and +7.36 ps of hold, against +18.36 and
+7.37 ps in R99's finish stage.

The project's checks on E1 all passed:

==========================  ====================================================
Check                       Result
==========================  ====================================================
Utilization                 58.96% of the core, 59.34% with taps
SLVT share                  3.6% of the cells
Register fanout             at most 24 sinks
Stage slack                 58 of 85 stages judged, 18.5 to 176.5 ps
Clock, ``core_clk``         SS 295.8 to 370.8 ps, TT 219.2 to 276.8 ps,
                            FF 175.0 to 223.4 ps
View check                  pass; the LEF equals release 1.1's
Scan shift                  8 of 8 chains, chain 3 now 2,671 flops; the cut
                            chain 3 fails alone
ECO report                  50 cells (target 60), 113 nets (target 125), no
                            base cell moved or removed, new paths met
==========================  ====================================================

``make equivalence-eco`` proved E1's netlist equal to the patched RTL.
Rerun with four and with eight threads, the stage wrote the same DEF
(``f2e19c06...c17e1``) and netlist.

What failed on the way
----------------------

* The first frozen table started from R99's database. Sign-off's reader
  refused the layout tool's newer database format (schema 0.139 against
  0.129), so the table starts from the DEF that the finish stage writes
  with the database.
* The table first excepted the fill. Sign-off does not count fill among the
  cells that it keeps, and named that exception as matching no change, so
  it was dropped.
* The exceptions for ``access_read_data`` bits 0 to 3 were first written
  with ``?`` for the brackets and matched nothing. Only ``*`` is special in
  sign-off's patterns, so they name the brackets as they are.
* The first proof of E1's netlist took the release synthesis' stages as
  hints. It found no relation between the registers and stopped undecided
  after 521 s of its 600. With the stages of the patched RTL's own
  synthesis, whose register names the ECO netlist shares, it was
  equivalent in about a minute.
