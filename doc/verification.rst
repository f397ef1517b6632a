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

Case files
----------

A case is ``tests/cases/NAME.hex``, read into an array of 128-bit words, one
32-digit hexadecimal word a line. Lines starting with ``//`` are comments.
Bits 127 to 120 hold the opcode.

======  =======  ==================================================================
opcode  word     fields
======  =======  ==================================================================
0x00    END      the case is over once every expected result has arrived
0x01    WRITE    [111:96] address, [31:0] data
0x02    READ     [111:96] address, [63:32] mask, [31:0] value, which the read data
                 AND the mask must equal
0x03    SSB      [41:40] context, [34:32] SSB index, [25:16] cell ID, [7:0] number
                 of BEAT words that follow (108, or fewer for an SSB cut short)
0x04    BEAT     [63:0] ``llr_data`` of one beat (the first after an SSB word goes
                 with ``llr_first`` and the header)
0x05    EXPECT   one expected result: [97:96] context, [90:88] hypothesis,
                 [80] ``crc_ok``, [79:64] metric, [31:0] payload
0x06    WAIT     wait until every result expected so far has arrived and
                 STATUS.decoder_busy reads 0
0x07    IDLE     [31:0] ``clk`` cycles with nothing offered
======  =======  ==================================================================

The bench plays the words in order. It streams an SSB to its last beat before
it goes on, so a register access never overlaps an SSB of the case, while a
decode does run on during later SSBs. A DECODE is a WRITE to COMMAND with bit
3 set. The expected results are matched in file order. A case must START
every context it uses, because the banks keep their contents through a core
reset and start from random contents in gate-level runs.

Checks in every run
-------------------

=================================  ==================================================
check                              rule
=================================  ==================================================
results                            every field equals the next expected result, and
                                   a result with none expected is an error
result hold                        while ``res_valid`` is high and ``res_ready`` low,
                                   ``res_valid`` stays high and no field changes
core reset                         ``llr_ready`` and ``res_valid`` are low 10 ps after
                                   ``rst_n`` falls and at every sample while it is low
unknown outputs                    ``llr_ready``, ``res_valid`` and ``reg_ack`` are
                                   never unknown after reset
register handshake                 ``reg_ack`` rises only while ``reg_req`` is high,
                                   never falls while ``reg_req`` is high, and rises and
                                   falls within 1,000 ``reg_clk`` cycles
register-port reset                ``reg_ack`` is low at every sample after the first
                                   one taken while ``reg_rst_n`` is low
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
5% of the last count, since the two start and stop a few cycles apart. The
workload run prints ``FIGURE decode_cycles N`` with the largest count it
measured.

Runs
----

==================================================  ==============================================  ======
run                                                 what it drives and checks                       review
==================================================  ==============================================  ======
``+test=basic``                                     one SSB into context 0, all eight hypotheses
                                                    decoded and checked
``+test=combine +stall=1 +phase=3.7``               four periods of one cell, decoded after the
                                                    first and the fourth, with stream and result
                                                    backpressure
``+test=contexts +phase=0``                         contexts 0 (cell 17) and 1 (cell 300)           R1
                                                    interleaved SSB by SSB, each decoded with its
                                                    own cell ID, with coinciding clock edges
``+test=periods +stall=1 +phase=6.1``               a 40 ms cell and an 80 ms cell                  R2
``+test=flags +phase=8.85``                         each known flag clear, set, and set with the    R3
                                                    wrong value, half-frame bit 1
``+test=missed +stall=1 +phase=1.9``                skipped occasion with a CTX_PERIOD write,       R6
                                                    ninth period dropped, SSB cut at beat 40,
                                                    mismatch, restart
``+test=saturate +phase=4.45``                      clipping sums and -128 inputs, STATUS.clipped
``+test=workload``                                  SSBs into all four contexts while the decoder
                                                    works through 48 hypotheses, which prints the
                                                    decode figure and gives the activity for
                                                    power
``+test=idle``                                      configuration and a START of every context,
                                                    then 16,000 cycles with clocks alone, in which
                                                    ``llr_ready`` must stay high and STATUS 0
``+test=core_reset +phase=2.35``                    core reset alone, see below                     R4, R5
``+test=reg_reset +phase=5.55``                     register-port reset alone, see below            R7
``+test=basic +backlog=1 +stall=1 +phase=7.15``     full result queue, rejected commands, see
                                                    below
==================================================  ==============================================  ======

The idle run prints ``FIGURE idle_start_ns`` and ``FIGURE idle_end_ns``
around its window, so that the idle power is taken over the clocks alone.

Core reset run
~~~~~~~~~~~~~~

The core reset run plays ``basic`` and asserts ``rst_n`` alone, at odd
sub-cycle offsets, in these phases. After each reset it checks that STATUS
reads 0 and that every context reads back as not captured, period index 0,
all eight hypotheses taking it, and CTX_CONFIG 0.

#. During an SSB, after 40 beats. In the first ``clk`` cycle after release
   it offers a beat without ``llr_first``, which must be taken as a stray
   beat (STATUS.stray_beat), and in the first ``reg_clk`` cycle it reads
   CTX_STATE.
#. During a decode, 1,500 cycles after the DECODE command.
#. With a result waiting (``res_valid`` high, ``res_ready`` held low), so
   that ``res_valid`` must fall at once. No result may follow.
#. At 20 points spread over a whole register handshake, acknowledge fall
   included, with resets of 5 to 36 ns, on writes and reads. The handshake
   must complete. A read of CAPABILITY must return its constant, and a
   read or write of CTX_CONFIG may give the old value or the reset value.
   Two reads of different registers follow, so that data of the previous
   access cannot pass for the next.
#. At 24 points in 1.3 ns steps around the acknowledge of a read, with
   resets of 2 to 8 cycles, each followed at once by two reads. This is the
   case of finding R4, where a repeated access returned stale data.
#. With a request raised during the reset. The acknowledge must not come
   while ``rst_n`` is low, and the write must take effect after the reset.
   A read raised during the reset must return CAPABILITY.
#. An access in the first ``reg_clk`` cycle after a reset, which must read
   the reset value.
#. Status flags: plain SSBs raise mismatch and out_of_range in all four
   contexts, cut_short in contexts 0 to 2, stray_beat and command_error.
   STATUS and every CTX_STATE are checked, ones written to bits that are not
   W1C must change nothing, and each W1C bit is cleared alone while the
   others stay set. A core reset then clears them all.
#. A full replay of ``basic`` with every result checked.

Register-port reset run
~~~~~~~~~~~~~~~~~~~~~~~

The register-port reset run plays ``basic`` and meanwhile asserts
``reg_rst_n`` alone. Its probe register is the CTX_CONFIG of a context that
the case does not use. Every result of the case must still arrive and match,
since the core keeps running.

#. During an SSB, a write raised and then reset before any clock edge could
   pass it to the core. It must be dropped.
#. During a decode, a write reset one ``reg_clk`` edge before its
   acknowledge would rise, measured on a reference access just before. It
   must complete in the core, and its acknowledge must not be delivered.
#. A write reset at every ``reg_clk`` edge of its handshake, up to one edge
   after its acknowledge. The probe must then read the old or the new value,
   and the new one where the acknowledge had risen.

Every reset is followed by an access in the first ``reg_clk`` cycle after
release, and the read after it must return CAPABILITY.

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

Results
-------

The runs below were made on the RTL with the sign-off command's bench check,
LIST_SIZE 8. Together they take about 7 s of simulation.

==================================================  =======  ========
run                                                 result   time (s)
==================================================  =======  ========
``+test=basic``                                     pass     0.5
``+test=combine +stall=1 +phase=3.7``               pass     0.2
``+test=contexts +phase=0``                         pass     0.2
``+test=periods +stall=1 +phase=6.1``               pass     0.3
``+test=flags +phase=8.85``                         pass     0.3
``+test=missed +stall=1 +phase=1.9``                pass     0.3
``+test=saturate +phase=4.45``                      pass     0.2
``+test=workload``                                  pass     2.8
``+test=idle``                                      pass     0.1
``+test=core_reset +phase=2.35``                    pass     0.7
``+test=reg_reset +phase=5.55``                     pass     0.6
``+test=basic +backlog=1 +stall=1 +phase=7.15``     pass     0.6
==================================================  =======  ========

The largest decode count was 5,730 cycles a hypothesis (limit 12,000), and
DECODE_CYCLES read 5,722. The same runs reached 99.8% of the RTL's lines and
99.3% of its branches, and caught 27 of 30 drawn mutants (16 of 20 in
control logic). Every run also passes in a four-state simulator, and from
random initial register states in a build of the bench outside the sign-off
command (three seeds for the basic, missed, idle, reset and backlog runs, one
for the others). Gate-level runs have not been made, because no netlist
exists yet.

Two of the surviving mutants need new cases rather than new checks. One
inverts a bit of the hypothesis sum in the mask generator, which only a case
that combines several periods and then decodes all eight hypotheses would
show. The other holds one decision bit of path slot 7, which needs a decode
at low SNR in which that slot wins. The others are a clock gate's inverted
clock, a reset value that the decoder overwrites before use, and three
conditions in the decoder and combiner whose change these cases do not show.

Not covered
-----------

The bench streams each SSB to its end before it moves on, so these rows of
the interface document's table of meeting requests are not exercised:
START during an SSB, DECODE while an SSB of that context streams, START while
the decoder loads that context, START of a context being decoded, START while
a start is pending and a CTX_PERIOD write during an SSB. The flag phase cuts
SSBs of contexts 0 to 2 short and the ``missed`` case one of context 2, so
cut_short of context 3 is never raised.
