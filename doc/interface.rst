PBCH decoder interface
======================

This document gives what you see at the block's ports and registers. The
function behind them is in the specification (doc/specification.rst).

Ports
-----

=====================  =====  =====  =========  ==================================================
port                   dir    width  clock      meaning
=====================  =====  =====  =========  ==================================================
``clk``                in     1                 core clock, 800 MHz
``rst_n``              in     1                 core reset, active low, at least 4 clk cycles
``reg_clk``            in     1                 register port clock, 100 MHz, asynchronous to clk
``reg_rst_n``          in     1                 register port reset, active low, at least 4 reg_clk cycles
``llr_valid``          in     1      clk        a beat is offered
``llr_ready``          out    1      clk        the block takes the beat this cycle
``llr_data``           in     64     clk        eight LLRs, lane k in bits 8k+7:8k, lane 0 first
``llr_first``          in     1      clk        first of the 108 beats of an SSB
``llr_cell_id``        in     10     clk        physical cell ID, valid with llr_first
``llr_ssb_index``      in     3      clk        SSB index (three LSBs), valid with llr_first
``llr_context``        in     2      clk        combining context, valid with llr_first
``res_valid``          out    1      clk        a result is offered
``res_ready``          in     1      clk        the receiver takes it this cycle
``res_payload``        out    32     clk        bit i is a_bar_i, the payload in generation order
``res_context``        out    2      clk        context of the decode
``res_hypothesis``     out    3      clk        hypothesis h, SFN[3:1] of the first period
``res_metric``         out    16     clk        path metric of the chosen path
``res_crc_ok``         out    1      clk        the chosen path passed CRC24C
``reg_req``            in     1      reg_clk    request, four-phase
``reg_ack``            out    1      reg_clk    acknowledge, four-phase
``reg_write``          in     1      reg_clk    1 for a write, held with reg_req
``reg_addr``           in     16     reg_clk    byte address, held with reg_req
``reg_wdata``          in     32     reg_clk    write data, held with reg_req
``reg_rdata``          out    32     reg_clk    read data, valid while reg_ack is high
``scan_en``            in     1      both       scan shift enable, also every clock gate's test enable
``test_mode``          in     1                 bypasses the reset synchronizers
``scan_in``            in     8      both       chain inputs; chain 7 is in reg_clk, 0 to 6 in clk
``scan_out``           out    8      both       chain outputs
=====================  =====  =====  =========  ==================================================

LLR stream
~~~~~~~~~~

A beat moves in every cycle where ``llr_valid`` and ``llr_ready`` are both
high. Beats of one SSB come in rate-matched order, 108 of them, the first
with ``llr_first`` and the header. Gaps are free. ``llr_ready`` is low during
a core reset and while the stream is held for a context clear or a decoder
load. One clear or load holds it low for 67 cycles with the stream idle, and
for up to 75 cycles when it follows the last beat of an SSB. Clears and loads
that follow each other keep it low throughout. The block does not require
``llr_valid`` to stay high while ``llr_ready`` is low.

The 108 beats of a dropped SSB are taken and discarded without setting
``STATUS.stray_beat``. A beat with ``llr_first`` low when no SSB is in
progress, which includes one after the 108th beat of a dropped SSB, is
discarded and sets ``STATUS.stray_beat``.

Results
~~~~~~~

A result moves in every cycle where ``res_valid`` and ``res_ready`` are both
high. While ``res_valid`` is high and ``res_ready`` low, every ``res_*``
output holds. Results come out in decode order.

Register port
~~~~~~~~~~~~~

The port is a four-phase handshake in ``reg_clk``. You raise ``reg_req``
with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and hold them until
``reg_ack`` rises. ``reg_rdata`` is valid from the rise of ``reg_ack`` until
``reg_req`` falls. After a write it holds the addressed register's read
value from before the write (0 for STATUS and COMMAND). You then drop
``reg_req``, and the block drops ``reg_ack``.
A new request may start once ``reg_ack`` is low. Every access completes,
including one to an unmapped address, which reads 0 and ignores writes.
When ``reg_rst_n`` asserts, you must drop any request that is outstanding.
After the reset the port takes a request only once it has seen ``reg_req``
low, so a request held high through the reset is never served.
Registers are 32 bits at addresses that are multiples of 4. The low two
address bits are ignored.

Registers
---------

=========  ===============  ======  ===========================================
address    name             access  fields
=========  ===============  ======  ===========================================
0x000      CAPABILITY       RO      [3:0] LIST_SIZE, [7:4] contexts (4),
                                    [11:8] hypotheses (8)
0x004      COMMAND          WO      [1:0] context, [2] START, [3] DECODE,
                                    [15:8] hypothesis mask (for DECODE)
0x008      STATUS           RO/W1C  see below
0x00C      DECODE_CYCLES    RO      [15:0] cycles of the last decoded hypothesis,
                                    from the cycle its first bank word is loaded
                                    to the cycle the decoder's final choice is
                                    made. Waits for room in the result queue
                                    are not counted. It reads 0 after a core
                                    reset until a hypothesis has been decoded
0x010+16c  CTX_CONFIG(c)    RW      [1:0] period (0: 2 frames, 1: 4 frames,
                                    2 and 3: 8 frames), [2] Lmax is 8,
                                    [3] SFN[0] known, [4] SFN[0],
                                    [5] half-frame known, [6] half-frame bit
0x014+16c  CTX_PERIOD(c)    RW      [3:0] period index of the next SSB
0x018+16c  CTX_STATE(c)     RO      [9:0] cell ID, [12:10] SSB index,
                                    [16] captured, [17] invalid,
                                    [18] SSB in progress,
                                    [31:24] hypotheses that take the period index
=========  ===============  ======  ===========================================

Context c is 0 to 3, so CTX_CONFIG is at 0x010, 0x020, 0x030 and 0x040. All
read-write fields reset to 0. COMMAND reads 0. Other COMMAND bits are
ignored.

STATUS fields:

=======  ==================  ======  ===========================================
bits     name                access  set by
=======  ==================  ======  ===========================================
0        decoder_busy        RO      a decode runs or is pending
1        clear_busy          RO      a start's clear is pending or running
2        decode_rejected     W1C     DECODE written while decoder_busy
3        command_error       W1C     START and DECODE written together
4        stray_beat          W1C     a beat with no SSB in progress
11:8     mismatch(c)         W1C     SSB dropped: cell ID or SSB index differs
15:12    out_of_range(c)     W1C     SSB dropped: no hypothesis takes its period
19:16    cut_short(c)        W1C     SSB cut short by a new llr_first
23:20    clipped(c)          RO      an accumulate clipped in the context's last
                                     SSB; cleared at each SSB start of c
27:24    saturated(c)        W1C     A1 only: an accumulate of context c clipped
                                     since the flag was last cleared. A0 reads 0
=======  ==================  ======  ===========================================

Other bits read 0. Writing 1 to a W1C bit clears it. A set and a clear of one
bit in the same cycle leave it set.

The saturation flags are the metal respin's (A1). Unlike clipped(c), which
describes the last SSB, saturated(c) is sticky: it stays set across SSBs and
starts until firmware clears it or the core is reset. In A1 the decoder's
survivor selection also breaks metric ties toward the candidate that agrees
with its leaf LLR's sign (see the specification, survivor selection).

Commands
~~~~~~~~

START (context c) clears the context's 64 words in its eight banks, clears
captured and invalid, sets the period index to 0 and keeps CTX_CONFIG. The
next accepted SSB of c is its first period.

DECODE (context c, mask m) decodes every hypothesis h with bit h of m set, in
ascending order of h, and queues one result each. The decoder takes the
context's configuration when the command is accepted. A mask of 0 does
nothing.

Where requests meet
-------------------

================================================  ==============================================
case                                              outcome
================================================  ==============================================
an SSB of a context that is being decoded         accumulates normally. Each hypothesis's load
                                                  reads the words as they are when that load
                                                  starts, so hypotheses loaded after the SSB
                                                  include it and earlier ones do not.
DECODE while an SSB of that context streams       accepted; the first load waits until the
                                                  SSB's last beat has been written
START during an SSB (any context)                 held until the SSB ends, then run; beats
                                                  wait while it runs (llr_ready low)
START while the decoder loads that context        held until the load ends
START of the context that the decoder serves      waits, with clear_busy set, until the last
                                                  hypothesis of the command is loaded; every
                                                  result is of the cell combined when DECODE
                                                  was written. The stream is not held, so an
                                                  SSB of that context meanwhile meets its old
                                                  state
DECODE while decoder_busy                         dropped, decode_rejected set
START and DECODE in one write                     neither runs and command_error is set,
                                                  whatever the mask and whether or not the
                                                  decoder is busy; decode_rejected is not set
START while a start is pending                    the write waits (no acknowledge) until the
                                                  pending start is taken, with no bound of its
                                                  own; the port serves no other access
                                                  meanwhile
CTX_PERIOD write while one is pending             the write waits in the same way
START and DECODE in one write while a start is    command_error at once, no wait
pending
DECODE with a mask of 0                           nothing happens and no bit is set, busy or not
CTX_PERIOD write during an SSB of that context    applies to the next SSB; the SSB in progress
                                                  already took its index and stepped
CTX_PERIOD write while a START of that context    the write lands first and the start then sets
is pending                                        the index to 0
CTX_CONFIG write during an SSB of that context    applies from the next SSB
an SSB, accepted or dropped, that stops before    it stays in progress, so clears and decoder
its 108th beat with no new llr_first              loads wait until it ends
decoder load and combiner on one bank             the load runs only between SSBs, with
                                                  llr_ready low; beats wait
full result queue                                 the decoder waits at the end of the
                                                  hypothesis; nothing is lost
register access during a core reset               held without acknowledge; served after the
                                                  core reset ends
core reset during a register handshake            the handshake completes. An access already
                                                  performed keeps its outcome (a write to the
                                                  register file is then cleared by the reset).
                                                  An access not yet performed waits and is
                                                  served after the reset
register-port reset during a handshake            a request not yet in the core is dropped; one
                                                  in the core completes there without an
                                                  acknowledge at the port, also one that waits
                                                  there behind a pending START or CTX_PERIOD
                                                  write. A request raised after the reset is
                                                  passed to the core only after that access
                                                  has run. Where a core reset overlaps the
                                                  port reset, the specification's reset table
                                                  (Clocks and resets) gives the outcome
reg_req still high when the register-port reset   ignored until reg_req has been low; the
ends                                              access is neither repeated nor acknowledged
decode of a context whose channel LLRs are all 0  runs; every result has res_crc_ok = 0
access in the first cycle after either reset      served normally, after any access that the
                                                  core kept through a register-port reset
================================================  ==============================================
