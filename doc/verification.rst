PBCH decoder verification
=========================

The top-level testbench (``tb/pbch_decoder_tb.sv``, module
``pbch_decoder_tb``) drives the block through its ports alone: the LLR
stream, the result stream and the register port. It was written from the
specification and the interface document, not from the RTL. Most runs play a
case written by the bit-exact model (``model/make_cases.py``) from
``tests/cases/`` and compare every result, field by field and in order, with
the model's. The reset runs and the idle run are directed by the bench
itself and need no expected results beyond the interface document.

Running the testbench
---------------------

The sign-off command builds the bench with the RTL and runs it once for each
entry in the run table below, from the project root, with ``+period_ns``
appended. To repeat one run by hand, build the bench and RTL with timing
support and pass the same plusargs.

=======================  ===========  =====================================================
plusarg                  default      meaning
=======================  ===========  =====================================================
``+test=NAME``           ``basic``    ``idle``, ``core_reset``, ``reg_reset``, or a case name
``+case=NAME``           test name    case file that the run plays (``basic`` for the reset
                                      runs)
``+period_ns=P``         1.25         ``clk`` period in ns
``+phase=T``             0.3          time of the first rising ``reg_clk`` edge in ns, which
                                      sets the phase of ``reg_clk`` against ``clk``
``+reg_period_ns=P``     10.0         ``reg_clk`` period in ns
``+stall=1``             0            random gaps and withdrawn beats on ``llr_valid``, random
                                      ``res_ready``, random values on idle inputs
``+backlog=1``           0            holds ``res_ready`` low to fill the result queue (see
                                      below)
``+seed=N``              1            seed of the bench's random choices
``+idle_cycles=N``       16,000       length of the idle window of ``+test=idle``
``+limit_cycles=N``      3,000,000    hard limit of the run in ``clk`` cycles
=======================  ===========  =====================================================

A run passes when its last line is ``BENCH PASS``. On the first ten errors it
prints a line each with the phase and the reason, and it ends with
``BENCH FAIL`` and the first reason. Progress is printed as the run goes: a
line for every phase, SSB, START, DECODE and result.

Clocks, resets and sampling
---------------------------

``clk`` rises first at half a period and ``reg_clk`` at ``+phase``. The
clocks are exact multiples, so each run keeps one phase between them, and the
runs use different phases. The bench changes its inputs a quarter period after
a rising edge of their clock and samples the outputs at the falling edge.
This is done because simulators order the bench and the design differently
within the time step of an edge, and a bench that drives or samples there
sees different cycles in different simulators.

Both resets are asserted 2 ns into the run and released after 16 ``clk``
cycles and three ``reg_clk`` periods. Checking starts after the 16 ``clk``
cycles, so no output is judged before the reset has acted, which matters for
gate-level runs from random states. The scan inputs and ``test_mode`` are
held at 0.

Every later reset pin is asserted in the middle of a cycle of its own clock
(0.3 to 0.6 of a period after a rising edge) and held for at least four of its
cycles. A reset that reached ``llr_ready``, ``res_valid`` or ``reg_ack``
without a clock edge would then move the port between edges, which the
check on port edges below catches.

Case files
----------

A case is ``tests/cases/NAME.hex``, read into an array of 128-bit words, one
32-digit hexadecimal word a line. Lines starting with ``//`` are comments.
Bits 127 to 120 hold the opcode.

======  =======  ==================================================================
opcode  word     fields
======  =======  ==================================================================
0x00    END      the case is over once every expected result has arrived
0x01    WRITE    [111:96] address, [31:0] data, [66:64] acknowledge rule of a write
                 that meets an SSB or a decode (0 for none, see Meeting requests run)
0x02    READ     [111:96] address, [63:32] mask, [31:0] value, which the read data
                 AND the mask must equal
0x03    SSB      [41:40] context, [34:32] SSB index, [25:16] cell ID, [7:0] number
                 of BEAT words that follow (108, or fewer for an SSB cut short),
                 [63:56] idle cycles that the bench leaves after every beat
0x04    BEAT     [63:0] ``llr_data`` of one beat (the first after an SSB word goes
                 with ``llr_first`` and the header)
0x05    EXPECT   one expected result: [97:96] context, [90:88] hypothesis,
                 [80] ``crc_ok``, [79:64] metric, [31:0] payload
0x06    WAIT     wait until every result expected so far has arrived and
                 STATUS.decoder_busy reads 0
0x07    IDLE     [31:0] ``clk`` cycles with nothing offered
0x08    DURING   [7:0] beat count. Placed after the beats of an SSB, it marks the
                 WRITE and READ words after it to be played while that SSB
                 streams, from the time that this many of its beats are taken
0x09    AFTER    [31:16] result count, [15:0] cycles, [32] whole, [33] ahead.
                 Placed after a DECODE word and followed by one WRITE or one SSB,
                 which is played this many cycles after the case's result of that
                 count is taken. With [32] clear a second DECODE word of the same
                 context follows, and both DECODEs are written as one command. With
                 [32] set the DECODE is written as it is and the WRITE follows it in
                 the model. With [33] also set an SSB follows, then READ, POLL or
                 IDLE words, then one WRITE. The WRITE is played first, the SSB
                 streams once it is acknowledged, and the words between follow.
                 No result may be taken until 200 cycles after the SSB's last
                 beat, and ``llr_ready`` must stay high from the acknowledge until
                 then
0x0A    POLL     [111:96] address, [63:32] mask, [31:0] value, [79:64] first and
                 [95:80] last result count. After the background write of an AFTER
                 word has been played, the register is read until the masked data
                 equals the value. It must not do so before the first count of the
                 case's results has been taken, nor only after the last (0 for no
                 bound). The model skips the word
======  =======  ==================================================================

The bench plays the words in order. It streams an SSB to its last beat before
it goes on, so a register access never overlaps an SSB of the case unless a
DURING word marks it, while a decode does run on during later SSBs. A DECODE
is a WRITE to COMMAND with bit 3 set. The expected results are matched in
file order. A case must START every context it uses, because the banks keep
their contents through a core reset and start from random contents in
gate-level runs.

The file order is also the order in which the model takes the words, and the
model skips the markers. This works because the interface document puts a
START, a DECODE or a CTX_PERIOD write that meets an SSB after that SSB, an SSB
or a START of another context that meets a decode after the hypothesis that
is then being loaded or decoded, and a START of the decoded context after the
whole command and after any SSB that arrives while it waits, so no expected
result depends on a cycle count. A DURING group is played by a second process
while the SSB streams, and the case goes on when both are done.

Checks in every run
-------------------

=================================  ==================================================
check                              rule
=================================  ==================================================
results                            every field equals the next expected result, and
                                   a result with none expected is an error
result hold                        while ``res_valid`` is high and ``res_ready`` low,
                                   ``res_valid`` stays high and no field changes
port edges                         ``llr_ready`` and ``res_valid`` change only at a
                                   rising ``clk`` edge, ``reg_ack`` only at a rising
                                   ``reg_clk`` edge
core reset                         ``llr_ready`` and ``res_valid`` are low at every
                                   sample from the third rising ``clk`` edge after
                                   ``rst_n`` falls until it rises
unknown outputs                    ``llr_ready``, ``res_valid`` and ``reg_ack`` are
                                   never unknown after reset
register handshake                 ``reg_ack`` rises only at an edge where ``reg_req``
                                   is high, also while ``reg_rst_n`` is low, never falls
                                   while ``reg_req`` is high, and rises and falls within
                                   1,000 ``reg_clk`` cycles
register-port reset                ``reg_ack`` is low at every sample from the third
                                   rising ``reg_clk`` edge after ``reg_rst_n`` falls
                                   until it rises
READ words                         masked read data equals the case's value
watchdog                           60,000 ``clk`` cycles without a beat, a result or a
                                   case step, or ``+limit_cycles`` in all, end the run
                                   with ``BENCH FAIL``
=================================  ==================================================

After the END word the bench waits 400 cycles, so that a stray result is
still caught.

Decode cycles
-------------

The bench measures the decode time of every hypothesis at the ports. For the
first hypothesis of a DECODE command it counts ``clk`` cycles from the cycle
in which it sees the acknowledge of the COMMAND write to the cycle in which
the result is taken. For every later hypothesis it counts from the previous
result. A count is kept only when ``res_ready`` was high throughout, and only
for results of the context and hypotheses that the command named, in
ascending order. A count above 12,000 is an error. At the next WAIT after the
last hypothesis, the bench reads DECODE_CYCLES and requires it to lie within
5% of the last count, since the two start and stop a few cycles apart.

Where that count was taken from the previous result, with no beat offered and
no START written in between, DECODE_CYCLES must be exactly 8 cycles less.
These 8 cycles are the result hand-over and the next load request through the
combiner. The figure is the design's own, not the specification's, and it is
held exactly so that a change of latency in the combiner or the result path
is seen at the ports. The workload run prints ``FIGURE decode_cycles N`` with
the largest count it measured.

Runs
----

========================================================  ==============================================  ======
run                                                       what it drives and checks                       review
========================================================  ==============================================  ======
``+test=orderings +phase=9.3``                            requests that meet an SSB or a decode, see
                                                          below, one SSB decoded under all eight
                                                          hypotheses, a restart during a decode, and
                                                          an SSB of the new cell dropped while the
                                                          restart waits
``+test=combine +stall=1 +phase=3.7``                     four periods of one cell, decoded after the
                                                          first and the fourth, with stream and result
                                                          backpressure
``+test=contexts +phase=0``                               contexts 0 (cell 17) and 1 (cell 300)           R1
                                                          interleaved SSB by SSB, each decoded with its
                                                          own cell ID, with coinciding clock edges
``+test=periods +stall=1 +phase=6.1``                     a 40 ms cell and an 80 ms cell                  R2
``+test=flags +phase=8.85``                               each known flag clear, set, and set with the    R3
                                                          wrong value, half-frame bit 1
``+test=missed +stall=1 +phase=1.9``                      skipped occasion with a CTX_PERIOD write,       R6
                                                          ninth period dropped, SSB cut at beat 40,
                                                          mismatch, restart
``+test=saturate +phase=4.45``                            clipping sums and -128 inputs, STATUS.clipped,
                                                          all-zero channels
``+test=workload``                                        SSBs into all four contexts while the decoder
                                                          works through 48 hypotheses, which prints the
                                                          decode figure and gives the activity for
                                                          power
``+test=idle``                                            configuration and a START of every context,
                                                          then 16,000 cycles with clocks alone, in which
                                                          ``llr_ready`` must stay high and STATUS 0
``+test=core_reset +phase=2.35``                          core reset alone, see below                     R4, R5
``+test=reg_reset +phase=5.55``                           register-port reset alone, see below            R7
``+test=basic +backlog=1 +stall=1 +phase=7.15 +seed=2``   full result queue, rejected commands, see
                                                          below
========================================================  ==============================================  ======

The idle run prints ``FIGURE idle_start_ns`` and ``FIGURE idle_end_ns``
around its window, so that the idle power is taken over the clocks alone.

The rules that the second review of the plan settled are covered in these
runs.

==========================================  ===================  ==============================================
rule                                        run                  what it checks
==========================================  ===================  ==============================================
START of the context of the decoder's       ``orderings``        every result of the DECODE is of the old cell,
command waits for its last load                                  clear_busy stays set until the last hypothesis
                                                                 is loaded, an SSB of the new cell streamed
                                                                 meanwhile is dropped as a mismatch, and the
                                                                 new cell streamed after clear_busy falls
                                                                 decodes as itself
all-zero channel never passes               ``saturate``         a context restarted and decoded before any
                                                                 SSB, and one captured by blanked SSBs, give
                                                                 ``res_crc_ok`` 0 under the hypothesis whose
                                                                 all-zero path passes CRC24C
resets reach the ports on clock edges       every run, with      ``llr_ready``, ``res_valid`` and ``reg_ack``
                                            ``core_reset`` and   change only at rising edges of their clock,
                                            ``reg_reset``        with reset pins asserted mid-cycle
request held through a register-port        ``reg_reset``        no acknowledge after the reset, no second
reset                                                            decode and no ``decode_rejected``, and an
                                                                 access in the first cycle after ``reg_req``
                                                                 falls is served
==========================================  ===================  ==============================================

Core reset run
~~~~~~~~~~~~~~

The core reset run plays ``basic`` and asserts ``rst_n`` alone, in the middle
of a ``clk`` cycle, in these phases. After each reset it checks that STATUS
reads 0 and that every context reads back as not captured, period index 0,
all eight hypotheses taking it, and CTX_CONFIG 0.

#. During an SSB, after 40 beats. In the first ``clk`` cycle after release
   it offers a beat without ``llr_first``, which must be taken as a stray
   beat (STATUS.stray_beat), and in the first ``reg_clk`` cycle it reads
   CTX_STATE.
#. During a decode, 1,500 cycles after the DECODE command.
#. With a result waiting (``res_valid`` high, ``res_ready`` held low), so
   that ``res_valid`` must fall at a ``clk`` edge, by the third. No result
   may follow.
#. At 20 points spread over a whole register handshake, acknowledge fall
   included, with resets of 5 to 36 ns, on writes and reads. The handshake
   must complete. A read of CAPABILITY must return its constant, and a
   read or write of CTX_CONFIG may give the old value or the reset value.
   Two reads of different registers follow, so that data of the previous
   access cannot pass for the next.
#. At 24 points about 1.3 ns apart around the acknowledge of a read, with
   resets of 4 to 8 cycles, each followed at once by two reads. This is the
   case of finding R4, where a repeated access returned stale data.
#. With a request raised during the reset. The acknowledge must not come
   while ``rst_n`` is low, and the write must take effect after the reset.
   A read raised during the reset must return CAPABILITY.
#. An access in the first ``reg_clk`` cycle after a reset, which must read
   the reset value.
#. Status flags: after a START of every context, so that no accumulate can
   clip on the random words of a context that the case never started, plain
   SSBs raise mismatch and out_of_range in all four contexts, cut_short in
   contexts 0 to 2, stray_beat and command_error.
   STATUS and every CTX_STATE are checked, ones written to bits that are not
   W1C must change nothing, and each W1C bit is cleared alone while the
   others stay set.
#. Clip flags: SSBs of +127 in every lane clip in contexts 0 and 2, around a
   START of context 0, a plain SSB of context 0 and ones written to
   STATUS[27:24], one of them while a clipping SSB streams. clipped(c) must
   follow the last SSB of its context and STATUS[27:24] must read 0. A core
   reset then clears every flag.
#. A full replay of ``basic`` with every result checked.

Register-port reset run
~~~~~~~~~~~~~~~~~~~~~~~

The register-port reset run plays ``basic`` and meanwhile asserts
``reg_rst_n`` alone, for four to five ``reg_clk`` cycles from the middle of a
cycle. The bench drops ``reg_req`` as it asserts the reset, as the interface
document requires, except in the last two phases. Its probe register is the
CTX_CONFIG of a context that the case does not use. Every result of the case
must still arrive and match, since the core keeps running.

#. During an SSB, a write raised and reset in the same ``reg_clk`` cycle,
   before any edge could sample it. It must be dropped.
#. During a decode, a write reset one ``reg_clk`` edge before its
   acknowledge would rise, measured on a reference access just before. It
   must complete in the core, and its acknowledge must not be delivered.
#. A write reset at every ``reg_clk`` edge of its handshake, up to one edge
   after its acknowledge. The probe must then read the old or the new value,
   and the new one where the acknowledge had risen.
#. After the case, a DECODE of the case's first hypothesis raised and held:
   once the decoder load shows that the core has taken it, ``reg_rst_n`` is
   asserted for five cycles with ``reg_req`` still high, and ``reg_req`` is
   held for 20 cycles more. ``reg_ack`` must not rise after the reset has
   ended. ``reg_req`` then falls, and a read of STATUS raised in the next
   cycle must be served and show ``decoder_busy`` without
   ``decode_rejected``. Exactly one more result must arrive, and STATUS must
   still show no ``decode_rejected`` once the decoder is idle.
#. The same with the reset asserted after the DECODE's acknowledge has
   risen.
#. START waiting in the core behind a pending START, then a register-port
   reset. Two contexts are started and one of them is captured by a whole
   SSB. An SSB of the other stops after 40 beats, and a START of that context
   is written and held pending until the SSB ends. A START of the captured
   context is then raised and must stay unacknowledged for 300 ``reg_clk``
   cycles. The port is then reset for six
   cycles with ``reg_req`` dropped, and the SSB's remaining beats are sent.
   Both contexts must then read neither captured nor invalid in CTX_STATE.

Every reset in the first three phases is followed by an access in the first
``reg_clk`` cycle after release, and the read after it must return
CAPABILITY.

The register block's unit test (``tb/unit/regs_run.sh``) covers the other
waits that a kept access can be in. With a START or a CTX_PERIOD write
pending, a second one waits in the core, the port is reset, and a read of
CAPABILITY raised after the reset must wait for it, return CAPABILITY, and
see both commands taken in order. With a core reset around the port reset,
the waiting START must not run.

Meeting requests run
~~~~~~~~~~~~~~~~~~~~

The orderings run plays the case ``orderings``, whose writes meet an SSB or a
decode in the ways that the interface document's table of meeting requests
lists. Each of these writes carries a rule on the time of its acknowledge, so
that the run fails when a write misses what it was meant to meet.

=====  ==============================================================================
rule   the acknowledge must arrive
=====  ==============================================================================
1      while the SSB still streams, before its last beat is taken
2      only after the last beat of the SSB is taken
3      before the next result is taken
4      before the next result is taken. The bench raises the write only once
       ``llr_ready`` has fallen for the decoder load after the result. The clear
       that waits behind the load must follow it: either one low window of at
       least 128 cycles, or a window for the load and, at most 8 cycles after it
       ends, one of at least the 64 cycles of a clear
=====  ==============================================================================

After an SSB during which a START was written, ``llr_ready`` must fall within
200 cycles of the SSB's last beat and stay low for at least the 64 cycles of a
clear. Every result is checked against the model as in the other runs.

===================================================  ======  =========================================
what meets what                                      rule    what the results and reads show
===================================================  ======  =========================================
START of context 1, START and DECODE of context 1    1, 1,   command_error, contexts 1 and 2 cleared
in one write, and START of context 2, all during     2       and not captured, context 0 decoded
an SSB of context 0 with three idle cycles after             under all eight hypotheses with its whole
each beat                                                    SSB, context 1 decoding cleared words
CTX_PERIOD(2) written with 3 during the SSB of       1       CTX_PERIOD reads 3 after the SSB and 4
period 1                                                     after the next, which combines as period 3
DECODE of context 1 during its second SSB            1       both hypotheses include that SSB
START of context 0 after the third of four           4       all four hypotheses decode the old words
results, which meets the load of the last
START of context 2 (cell 642) 3,000 cycles into      3       all five hypotheses decode the old cell.
the first of five hypotheses, an SSB of a new cell           The early SSB of 515 is dropped before
(515) streamed as soon as the START is                       result 1: STATUS shows clear_busy and
acknowledged, then a POLL of STATUS until                    mismatch of context 2 without stray_beat,
clear_busy falls, then two SSBs of the new cell              CTX_STATE(2) still holds cell 642 and
and a DECODE of it                                           CTX_PERIOD(2) reads 4, and ``llr_ready``
                                                             stays high. clear_busy must stay set until
                                                             result 4 of 5 has been taken and fall
                                                             before result 5. The new cell then
                                                             streams while hypothesis 5 decodes, and
                                                             its own DECODE passes under its hypothesis
START of context 3 during an SSB of its own          1       CTX_STATE and CTX_PERIOD of a started
                                                             context, and the next first period
                                                             decodes alone
SSB of context 3 streamed 1,000 cycles after the     none    the SSB ends before the next result,
first of four results                                        and hypotheses 4 and 5 decode without
                                                             it, 6 and 7 with it
SSB of context 3 cut at beat 40 by one of context 1  none    STATUS.cut_short of context 3 and
                                                             CTX_STATE(3) invalid
===================================================  ======  =========================================

Full result queue
~~~~~~~~~~~~~~~~~

With ``+backlog=1`` the bench holds ``res_ready`` low from the case's first
DECODE until the decoder is idle with all eight results queued. It then
decodes the first hypothesis again, which must wait for room in the queue
(STATUS.decoder_busy stays 1). While it waits, a DECODE must be rejected
(decode_rejected) and a write of START and DECODE together must set
command_error, each flag clearing alone. Then ``res_ready`` is released and
all nine results must arrive in order. The case must have one DECODE and no
SSB after it.

A1 bench
--------

The bench change of the metal respin is ``eco/a1_tb.patch``, which is applied
with the RTL patch to a copy. It adds the plusarg ``+a1=1``, with which the
runs play the cases of ``tests/cases/a1/`` and expect the A1 saturation flags
in the clip flags phase of the core reset run. The A1 cases are written by
``python3 model/make_cases.py --tie-agree-first --saturation-flags --out
tests/cases/a1``, so their results follow the A1 tie rule and their STATUS
reads include STATUS[27:24]. The cases clear only the A0 flags when they read
STATUS, so every case that clips shows its flags kept across later SSBs and
STARTs. In the clip flags phase each flag must be set by a clipping SSB, stay
set across a plain SSB and a START, clear alone when a one is written to it,
stay set when the one is written while a clipping SSB streams, and clear at a
core reset. Without ``+a1`` the patched bench is the A0 bench, so the A1
sign-off configuration must add ``+a1=1`` to every run.

Results
-------

The runs below are the sign-off command's bench check (lock, design and bench
groups) on the RTL with the restart, zero-channel and reset rules, LIST_SIZE
8. Each time is the run's CPU time from its log, 10.4 s together. The build
took most of the check's 217 s.

========================================================  =======  ========
run                                                       result   time (s)
========================================================  =======  ========
``+test=orderings +phase=9.3``                            pass     2.1
``+test=combine +stall=1 +phase=3.7``                     pass     0.3
``+test=contexts +phase=0``                               pass     0.3
``+test=periods +stall=1 +phase=6.1``                     pass     0.3
``+test=flags +phase=8.85``                               pass     0.4
``+test=missed +stall=1 +phase=1.9``                      pass     0.4
``+test=saturate +phase=4.45``                            pass     0.4
``+test=workload``                                        pass     3.6
``+test=idle``                                            pass     0.1
``+test=core_reset +phase=2.35``                          pass     0.8
``+test=reg_reset +phase=5.55``                           pass     0.7
``+test=basic +backlog=1 +stall=1 +phase=7.15 +seed=2``   pass     0.8
========================================================  =======  ========

The same twelve runs also pass in a four-state simulator on the same RTL.

The checks of the SSB that meets a waiting START were tried on a copy of the
RTL whose input unit skips the mismatch check of a context with a START
pending, so that the early SSB of cell 515 is accepted into the old state of
context 2. The orderings run then fails with seven errors. Right after the SSB,
CTX_STATE(2) reads ``07010682`` instead of ``0f010682`` and CTX_PERIOD(2)
reads 5 instead of 4. Results 19 and 20 (hypotheses 1 and 3, loaded after the
SSB) give metrics 1,941 and 4,363 instead of 696 and 4,477, the second also
with another payload. The poll for clear_busy with mismatch(2) never matches,
and the later STATUS reads fail in turn. The bench without this case passes
all twelve runs on that copy.

The bench as it stood before the early SSB was added failed in four places on
the RTL before the restart, zero-channel and reset rules (commit 4d7c444), one
for each rule:

* ``orderings``: clear_busy read 0 after 17 results, before result 21, and
  results 19 to 22 decoded cleared words or the new cell's.
* ``saturate``: hypothesis 4 of both zero channels gave ``res_crc_ok`` 1 with
  metric 0.
* ``core_reset``: ``llr_ready`` and ``res_valid`` fell 0.5 ns after a rising
  ``clk`` edge, where the pin was asserted.
* ``reg_reset``: the DECODE held through the reset was served again after it,
  and STATUS read ``decode_rejected``.

With the A1 RTL patch and ``eco/a1_tb.patch`` applied to a copy, the sign-off
command's bench check passes all twelve runs with ``+a1=1``, in 11.4 s of
simulation. Without ``+a1`` the patched bench fails 11 of the 12 runs on the
A1 RTL, and with it 11 of 12 on the A0 RTL (only ``idle`` cannot tell them
apart), so the A1 cases and flag checks separate the two revisions.

The largest decode count was 5,730 cycles a hypothesis (limit 12,000), and
DECODE_CYCLES read at most 5,722. The sign-off command's coverage and mutant
checks, run with this bench, give 99.5% of the RTL's lines and 99.4% of its
branches, and 28 of 30 drawn mutants caught (16 of 20 in control logic) at the
default seed, with the six survivors below (release 1.4's sign-off runs). In the release runs of
``runs/release_1_0.rst``, the gate-level check passed all twelve runs with
this bench on the synthesized and the final netlist of both revisions, from
three random starts and from all ones (24 of 24 items each).

Surviving mutants
~~~~~~~~~~~~~~~~~

The mutant check of the sign-off command (``make function``, default seed)
leaves the six survivors below. None of them changes anything at the ports
under any input sequence, for the reason given in the table, so no test can
catch them and they stay listed. Each was also repeated alone against all
twelve runs on a build of the mutant check's netlist, and every run passed.

========  ==========================================  ==========================================
survivor  change                                      why the ports cannot show it
========  ==========================================  ==========================================
22        bit 1 of ``6 + ssb_step`` stuck at 1 in     Hypothesis 6 takes a period only while
          ``u_mask`` (the SFN[2] difference of        6 + k f is at most 7, that is at steps 0
          hypothesis 6)                               and 1, where the sum is 6 or 7 and bit 1
                                                      is already 1. At other steps the combiner
                                                      never writes hypothesis 6, so its flip
                                                      bits are not used.
24        decision bit 44 of slot 7 stuck at 1 in     Bit 44 is leaf 500, whose bits 5 to 8 are
          ``u_decoder.sram_decisions``                all 1, so it lies in the right half of
                                                      every node of 64 leaves or more. The SRAM
                                                      steps sum only the decisions of a left
                                                      child, so their mask never selects bits 30
                                                      to 55. The chosen message does not pass
                                                      through this term.
91        ``accumulate_valid`` stuck at 1 as the      The add-stage registers then load on every
          enable of the combiner's add stage          combiner edge. The beat registers change
                                                      only on a beat, and the next edge always
                                                      has ``accumulate_valid`` set, so both load
                                                      the same value. They differ only after a
                                                      core reset that catches a beat in the mask
                                                      generator, and then only while
                                                      ``add_valid`` is low, when the values reach
                                                      nothing but the banks' write address and
                                                      data pins with write enable low.
99        ``info_count == bit_index`` stuck at 1 in   ``info_count`` always equals the number of
          ``leaf_is_info``                            information positions below ``next_leaf``,
                                                      because both are reset at the start of
                                                      every hypothesis and step together. The
                                                      comparison is therefore true wherever the
                                                      position comparison beside it is.
100       bit 1 of the reset value of                 ``level`` is set to 9 at the start of every
          ``u_decoder.level`` (11 instead of 9)       hypothesis. Before that, every use is gated
                                                      by ``issue`` or registered with a valid flag
                                                      that is low.
106       ``leaf_valid`` inverted as the enable of    ``select_index`` is used at
          ``select_index``                            ``select_apply``, two cycles after
                                                      ``leaf_valid``. Inverted, it loads one cycle
                                                      later from the same ``leaf_index``, because
                                                      a selecting leaf is followed by at least
                                                      four cycles without a leaf.
========  ==========================================  ==========================================

Mutant 11, the combiner trunk's clock gate clocked by the inverted ``clk``,
survived the earlier benches. It moved every trip through the combiner half a
cycle earlier. It changed no result and no register value, but a hypothesis then
took 6 cycles more than DECODE_CYCLES at the ports instead of 8. The exact
check of that figure (see Decode cycles) now catches it in seven of the
twelve runs.

Not covered
-----------

These rows of the interface document's table of meeting requests are not
exercised:

* A CTX_PERIOD write while one is pending. The input unit takes a period
  write in the cycle after it reaches the core, and the register port is
  far slower than that, so the ports cannot make two meet.
* A CTX_PERIOD write while a START of that context is pending. The case
  format puts each write where the model takes it, and this row needs the
  bench to raise the START first although the model takes the write first.
* An SSB that stops before its 108th beat with no new ``llr_first``, while a
  clear or a load waits for it. The cases cut SSBs short only with a new
  ``llr_first`` at once.

The interface document does not say whether a START or a decoder load runs
first when both wait for the same SSB to end, so no case lets them meet.

In A1, a set and a clear of one saturation flag in the same ``clk`` cycle
cannot be arranged from the ports, because the bench does not know the cycle
in which a register write takes effect in the core. The one written while a
clipping SSB streams is followed by further clipping beats, which set the
flag again whichever way the same-cycle rule goes.
