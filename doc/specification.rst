PBCH decoder specification
==========================

The block decodes the NR physical broadcast channel of neighbour cells for a
handset modem in idle mode. It takes the demodulator's LLRs for one SS/PBCH
block (SSB) at a time, descrambles them, folds the repeated positions onto the
512 codeword positions and adds them into one of four combining contexts under
eight frame-timing hypotheses. On a register command it runs a list
successive-cancellation (SCL) decoder over the chosen hypotheses of one
context and queues one result for each.

The coding chain is the one of TS 38.212, sections 5.1, 5.3.1, 5.4.1 and 7.1,
and TS 38.211, sections 5.2.1 and 7.3.3.1, with payload A = 32 bits, K = 56
bits with CRC24C, N = 512 and E = 864. Only Lmax = 4 and Lmax = 8 are
supported. Ports and registers are described in the interface document
(doc/interface.rst). This document states the function that the RTL, the
Python model (model/) and the testbench share.

.. contents::
   :local:
   :depth: 1

Number formats
--------------

An LLR is 8-bit two's complement, positive for a zero bit. Every stage
saturates symmetrically to the range -127 to +127, so that a sign flip never
overflows. The input unit clamps an incoming -128 to -127.

A path metric is a 16-bit unsigned number. It only grows, by at most 127 at
each of the 512 leaves, so its largest value is 512 x 127 = 65,024 and no
normalization or saturation is needed.

Coding chain seen from the receiver
-----------------------------------

The transmitter forms the 32-bit payload from the 24-bit BCCH-BCH-Message and
eight timing bits (TS 38.212, section 7.1.1): SFN[3], SFN[2], SFN[1], SFN[0],
the half-frame bit, the MSB of k_SSB and two reserved bits. It interleaves the
payload with G(j) of Table 7.1.1-1 and scrambles it (section 7.1.2) with
c(j + vM), where M = 29, v = SFN[2:1] and c is the Gold sequence of TS 38.211,
section 5.2.1, with c_init equal to the cell ID. SFN[2], SFN[1] and the
half-frame bit are left unscrambled. CRC24C is appended (section 5.1, no
initial value), the 56 bits are interleaved with Pi of section 5.3.1.1 and
placed on the 56 information positions (section 5.3.1.2), and the codeword is
d = u G_N with G_N the ninth Kronecker power of [[1, 0], [1, 1]]. Sub-block
interleaving (section 5.4.1.1) and repetition to E = 864 (section 5.4.1.2)
follow, and the 864 bits are scrambled with c(i + nu x 864) (TS 38.211, section
7.3.3.1), where nu is the two (Lmax = 4) or three (Lmax = 8) LSBs of the SSB
index.

The 32 payload bits as they leave the interleaver are called a'_0 to a'_31
here, and the payload in generation order a_bar_0 to a_bar_31. Bit
a_bar_i goes to a'_{G(j)} with j from this table.

============================  ================  ==========
a_bar bits                    content           j
============================  ================  ==========
0                             message choice    14
1 to 6                        SFN[9:4]          0 to 5
7 to 23                       rest of the MIB   15 to 31
24, 25, 26, 27                SFN[3], SFN[2],   6, 7, 8, 9
                              SFN[1], SFN[0]
28                            half-frame bit    10
29, 30, 31                    k_SSB MSB,        11, 12, 13
                              reserved
============================  ================  ==========

The information bit index k counts the 56 information positions in
ascending order (247, 253, 254, 255, 367, ... 511). Bit k carries message bit
c_{Pi(k)}. The timing bits sit at these indices.

===============  ============  ===============
bit              a' position   information k
===============  ============  ===============
SFN[3]           10            5
SFN[2]           6             20
SFN[1]           24            13
SFN[0]           7             4
half-frame bit   0             0
===============  ============  ===============

Contexts and hypotheses
-----------------------

Each of the four contexts has this state.

=====================  ========================================================
state                  meaning
=====================  ========================================================
cell ID, SSB index     captured from the context's first SSB after a start
captured               set by that first SSB
invalid                set by an SSB that was cut short; cleared by a start
period code            2, 4 or 8 frames between SSBs (register)
Lmax                   4 or 8 (register)
SFN[0], half-frame     each with a known flag (register)
period index k         0 to 15; steps by one at the first beat of every
                       accepted SSB, writable by firmware
=====================  ========================================================

Hypothesis h (0 to 7) is the value of SFN[3:1] in the context's first period.
With f = 1, 2 or 4 (half the period in frames), period k predicts
SFN[3:1] = h + k f. Hypothesis h takes period k only while h + k f <= 7,
because a carry into SFN[4] changes the SFN bits inside the MIB. SFN[0] and
the half-frame bit are the same in every period, since every period is an
even number of frames.

An SSB is accepted unless one of these holds, in which case it is dropped
without touching the banks and a status bit is set:

* the context is captured and the SSB's cell ID or SSB index differs
  (status bit mismatch),
* no hypothesis takes its period index, that is k f > 7 (status bit
  out_of_range),
* the context is invalid (no status bit).

The invalid check comes first, so an SSB for an invalid context sets no
other status bit. Mismatch and out_of_range are checked independently, and
one SSB can set both. A dropped SSB never shows as in progress in CTX_STATE.

An accepted SSB that is cut short by a new ``llr_first`` before its 108th
beat keeps the beats it had already accumulated, sets status bit cut_short
and leaves the context invalid until the next start. The new ``llr_first``
first ends the SSB in progress and then has its own header checked, so an
SSB that cuts short one of its own context is dropped. Decodes of an invalid
context still run. The period index wraps from 15 to 0. A start keeps the
captured cell ID and SSB index in CTX_STATE until the next first SSB
overwrites them.

Input unit
----------

The input unit (``u_input``) accepts one beat of eight LLRs a cycle. It
descrambles lane l of beat j with c(1600-offset sequence position
8j + l + nu x 864), flipping the sign where c is one. The Gold sequence is
started at offset 1600 + nu x 864 for the header's cell ID by a jump-ahead
network: the first m-sequence's state at each of the eight offsets is a
constant, and the second's is the XOR of one constant column for each set
bit of the cell ID. Both are computed by constant functions of the package.

Beat j holds rate-matched positions 8j to 8j + 7. With y = 8j mod 512 and
sub-block i = y div 16, the eight LLRs are the codeword positions
16 P(i) + (y mod 16) + l, so the beat goes to bank word
2 P(i) + (y mod 16) div 8 with lane l at word lane l. Beats 64 to 107 are
repeats of beats 0 to 43 and land on words already written in the same SSB.

Mask generator
--------------

For every accepted SSB of period k > 0, the mask generator (``u_mask``)
forms for each hypothesis h the 56-bit difference between the message of
period k and that of the context's first period:

#. Timing bits: SFN[3:1] changes from h to h + k f. The difference lands on
   a' positions 10, 6 and 24.
#. Payload scrambling: where a' is scrambled, the difference also holds
   s(v_k) XOR s(v_0), with v_0 = h mod 4 and v_k = (h + k f) mod 4 and s(v) the
   29 bits c(v x 29) to c(v x 29 + 28) spread over the scrambled positions in
   ascending order.
#. CRC: CRC24C of the 32-bit difference, which is linear since the CRC has no
   initial value.
#. Interleaving with Pi and placement on the information positions gives the
   difference u, and d = u G_N gives the codeword difference.

Bit j of the codeword difference is the XOR of u_i over the information
positions i whose binary digits include all of j's. For each beat the unit
gives 64 flip bits, bit 8h + l for lane l and hypothesis h. In period 0 every
flip bit is zero.

The unit keeps the 116 bits c(0) to c(115) of each context, computed after
the context's first SSB header from its cell ID, and also gives them to the
decoder.

Combiner and banks
------------------

The combiner (``u_combiner``) flips the sign of every lane whose flip bit is
set, adds it to the stored word with saturation and writes the sum back.
Bank 2h + context[1] holds hypothesis h of contexts context[1] x 2 and
context[1] x 2 + 1, at address {context[0], word}. Every bank word holds eight
LLRs of codeword positions 8 x word to 8 x word + 7, lane l in bits 8l + 7 to
8l. A beat writes the banks of every hypothesis that takes its period and
leaves the others alone. The read of a beat's word and the write of the sum
are four cycles apart, and the same word is written again at the earliest 44
beats later (a repeat beat, then the next SSB of the context), so no bypass is
needed.

An accumulate clips when the true sum lies outside -127 to +127. The combiner
registers, per beat, whether any lane of any written hypothesis clipped, and
pulses the beat's context on its clip output. The status bit clipped is
cleared at the start of every accepted SSB of the context. Hypotheses that do
not take the period are not written, so their flip bits have no effect.

A start command clears the context's 64 words in all eight of its banks. The
combiner runs it only between SSBs and holds ``llr_ready`` low while it
runs. Every SSB, the first included, then adds.

A start of the context that the decoder's command is for waits until the last
hypothesis of that command has been loaded, so that every result of a DECODE
comes from the LLRs and the scrambling bits of the cell that was combined when
the command was written. The decoder takes the scrambling bits of each
hypothesis with its load. While the start waits, ``STATUS.clear_busy`` stays
set and the stream is not held for it, so an SSB of that context that arrives
meanwhile is judged by the context's old state (an SSB of another cell is
dropped as a mismatch). Firmware must therefore wait for ``clear_busy`` to fall
before it sends the new cell's SSBs into the context.

A decoder load reads the 64 words of one hypothesis in the order 0, 32, 1,
33, ... 31, 63, one a cycle. It runs only between SSBs and holds
``llr_ready`` low while it runs, so a load always sees whole periods.

Decoder
-------

The decoder (``u_decoder``) runs a list SC decoder with ``LIST_SIZE`` paths
(L, 4 to 8, planned 8) and L LLR update units over the 512 channel LLRs of one hypothesis. Its
arithmetic is exact and the model repeats it bit for bit.

Tree and LLR functions
~~~~~~~~~~~~~~~~~~~~~~

A node of size n at the top of the tree (n = 512) holds the channel LLRs.
For a node with LLRs alpha_0 to alpha_{n-1}, the left child gets
f(alpha_i, alpha_{i+n/2}) and, once the left child has returned its partial
sums beta_left, the right child gets
g(alpha_i, alpha_{i+n/2}, beta_left_i), for i = 0 to n/2 - 1. The node then
returns (beta_left XOR beta_right, beta_right). Leaves are visited in order 0
to 511.

* f(a, b) = min(abs(a), abs(b)), negated when exactly one of a and b is negative.
* g(a, b, u) = b + a when u = 0 and b - a when u = 1, saturated to +-127.

Leaves and metrics
~~~~~~~~~~~~~~~~~~

At a leaf with LLR lambda, the hard decision is 0 when lambda >= 0 and 1
otherwise. Choosing bit value v costs abs(lambda) when v differs from the hard
decision and nothing otherwise. A candidate agrees when its bit value equals
the hard decision.

* Frozen leaf (not an information position): every path takes 0 and adds its
  cost.
* Known leaf (an information position frozen for this hypothesis): every path
  takes the known value and adds its cost. SFN[3], SFN[2] and SFN[1] are
  known under every hypothesis with the values h[2], h[1], h[0]. SFN[0] and
  the half-frame bit are known only when their known flag is set. The value
  of a scrambled bit is the timing bit XOR its scrambling bit s_i for
  v = h mod 4 (SFN[3] and SFN[0]); SFN[2], SFN[1] and the half-frame bit are
  unscrambled.
* Information leaf: each active path p gives two candidates (p, 0) and
  (p, 1), with metrics M_p plus the cost of each. Survivor selection keeps L
  of them.

At the start only path 0 is active, with metric 0.

Survivor selection
~~~~~~~~~~~~~~~~~~

Candidate A is ahead of candidate B when A's metric is smaller, or the
metrics are equal and A's path index is smaller, or both are equal and A's
bit value is 0. An inactive path's candidates are behind every active
candidate. A candidate is kept when it is active and fewer than L other
candidates are ahead of it. This is computed in the first cycle with one
comparator per pair of the 2L candidates. The keep flags are registered.

In the second cycle the survivors are placed in slots. A path with exactly
one kept candidate keeps its slot and takes that bit. A path with both kept
stays in its slot with bit 0, and its bit-1 copy goes to a free slot: the
duplicated paths in ascending order take the free slots (paths with no kept
candidate, and inactive paths) in ascending order. Paths with no kept
candidate become inactive unless they receive a copy.

A1 changes the tie rule only: on equal metrics, an agreeing candidate is ahead
of a disagreeing one, and path index and bit value decide otherwise. In A0
every comparator whose index order puts the disagreeing candidate first takes
that term from one kept net, ``tie_agree_first``, tied to zero.

Final choice
~~~~~~~~~~~~

After leaf 511, the active paths are ordered by (metric, slot index). Each
path's message is c_{Pi(k)} = decision of information bit k. The first path
in that order whose 56-bit message has a zero CRC24C remainder is chosen, with
``crc_ok`` set. When none passes, the first path is chosen with ``crc_ok``
clear. When all 512 channel LLRs of the hypothesis are 0, ``crc_ok`` is clear
whatever the CRC gives, and the choice of path is unchanged. Such a channel
comes from a context with no SSB since its start or from blanked SSBs, and its
all-zero path passes CRC24C because the CRC has no initial value. The result carries its bits c_0 to c_31 (the scrambled, interleaved
payload), the 32 scrambling bits s_i for v = h mod 4 (zero at unscrambled
positions), the context, the hypothesis and its metric.

Memories and schedule
~~~~~~~~~~~~~~~~~~~~~

The LLRs of nodes of size 512, 256, 128 and 64 sit in SRAM, the smaller ones
in flip-flops.

=================  ================  ======================================
macro              master            contents
=================  ================  ======================================
``u_llr_mem_b``    fakeram_256x64    words 0 to 63: channel LLRs (shared);
                                     words 64 to 127: size-64 nodes, 8 a path
``u_llr_mem_a``    fakeram_256x64    size-256 nodes, 32 words a path
``u_llr_mem_c``    fakeram7_128x64   size-128 nodes, 16 words a path
=================  ================  ======================================

Word w of a node of size n holds LLRs 4w to 4w + 3 in lanes 0 to 3 and
LLRs 4w + n/2 to 4w + n/2 + 3 in lanes 4 to 7, so one read gives four (f or g)
outputs. Two reads, of words w and w + n/16, give the eight outputs of one
word of the child. Each step reads one macro and writes another: channel to
256 (b to a), 256 to 128 (a to c), 128 to 64 (c to b), 64 to 32 (b to
flip-flops). Steps into SRAM run path after path over the active paths only,
on four of the LLR update units. Steps among flip-flops use one LLR update
unit a path, L units in all, each at one output a cycle.

A path's LLRs live in its slot, and each path has, for every node size below
the channel, a pointer to the slot whose array it reads. A step writes every
active path's own slot and points the path at it. The flip-flop stages of a
slot are rotating shift registers, so no read multiplexer is needed. A
survivor selection copies pointers, metric and the 56 decision bits of each
surviving path, so the LLR arrays are shared until they are next written.

Partial sums are not stored. The bits that a g step needs are the XOR of the
path's earlier decisions under fixed masks of the polar transform, so each
slot forms them from its copied decision bits. This replaces about 4,000
flip-flops of partial-sum arrays at L = 8 with about 1,400 cells.

Cycle budget
~~~~~~~~~~~~

The schedule walks all 1,023 nodes; rate-0 subtrees are not shortened. The
model (``model/cycles.py``) counts the cycles of one hypothesis with the RTL's
latencies, and the testbench measures the real figure.

Only path 0 is active until the first information bit (leaf 247), so the
steps into SRAM cost far less than L paths throughout would. The count of
``model/cycles.py``, with the RTL's latencies (3 cycles after an SRAM step, 1
after a flip-flop step, none after a leaf step, 4 for a selection, 7 for the
final choice), counts from the first load word to the final choice:

===============================================  ===============
item                                             cycles at L = 8
===============================================  ===============
load (64 words)                                  66
steps into SRAM (4 outputs a cycle a path)       2,304
steps among flip-flops and into leaves           2,560
gaps after steps                                 570
selections (52 information bits)                 208
final choice                                     7
total, limit 12,000                              5,715
===============================================  ===============

At L = 4 the count is 4,691. The count of a real decode varies by a few
cycles with the known flags and with the number of paths the final choice
checks (5,707 to 5,722 at L = 8). The decoder's DECODE_CYCLES register gives
the count of the last hypothesis, and the testbench measures it from the
ports.

Firmware notes
~~~~~~~~~~~~~~

A context with no SSB since its start holds all-zero LLRs, and its results
have ``crc_ok`` clear. Firmware should decode only captured contexts
(CTX_STATE bit 16), because such results carry no information.

Bank contents survive a core reset but the context state does not, so
firmware must start every context after a core reset before streaming SSBs
into it. A decode of a context that is not captured descrambles with the bits
of the cell ID in CTX_STATE, which is cell 0 after a core reset until the
context's next first SSB, so its payload is of no use even where ``crc_ok``
is set.

Results
-------

The result unit (``u_results``) descrambles the chosen bits
(a'_i = c_i XOR s_i), reorders them to generation order (a_bar_i from the
table above) and queues payload, context, hypothesis, metric and CRC status.
The queue has eight entries. Every decoded hypothesis gives one entry, passed
or not. When the queue is full, the decoder waits at the end of the
hypothesis.

Clocks and resets
-----------------

``clk`` (800 MHz, or 900 MHz in the faster speed grade) clocks the whole core. ``reg_clk`` (100 MHz, asynchronous
to ``clk``) clocks only the register port side. Three coarse clock gates
beside the clock root stop the trunks of the input unit and mask generator,
of the combiner with its banks, and of the decoder with its SRAMs. The
register block, the result queue, the input capture register and control stay
on the free-running trunk.

Each reset is taken into its own domain by a two-stage synchronizer that
samples the reset pin on every clock edge, so that the synchronized reset both
asserts and releases on that domain's clock edges. Every register resets
synchronously from it, and the ports that are gated by a reset (``llr_ready``,
``res_valid`` and ``reg_ack``) change only on their clock's edges. A reset
pin must stay low for at least four cycles of its domain's clock, with the
clock running: the synchronized reset follows two or three edges after the pin
falls and holds for as many edges after it rises. The held address and data of
a register request have no reset. A gate's enable is its unit's activity or
its domain's synchronized reset, so gated registers see clock edges during
reset. Every gate's test enable is ``scan_en``. In ``test_mode`` the reset
synchronizers are bypassed.

=====================================  ====================================================
event                                  outcome
=====================================  ====================================================
core reset (``rst_n``) alone           ``llr_ready`` and ``res_valid`` drop at the clk
                                       edge where the synchronized reset asserts. Banks'
                                       contents are kept but every context loses its state
                                       (captured clear, cell ID and SSB index 0, period
                                       index 0), the decoder and the queue empty, and the
                                       register file returns to its reset values. A
                                       register request that arrives during the reset
                                       waits, unacknowledged, and is served after it. A
                                       handshake already in flight completes normally.
register-port reset (``reg_rst_n``)    ``reg_ack`` drops at the reg_clk edge where the
alone                                  synchronized reset asserts, two or three edges after
                                       the pin falls. A request not yet passed to the core
                                       is dropped. One that reached the core completes
                                       there, also when it still waits for a pending START
                                       or CTX_PERIOD write, and its acknowledge is not
                                       delivered. The core keeps running. A request that is still high when the reset
                                       asserts is never served: the port takes the next
                                       request only after it has seen ``reg_req`` low, so
                                       the access is neither repeated nor left half done.
                                       The initiator must withdraw any request that is
                                       outstanding when this reset asserts. A request
                                       raised after the pin is released is passed to the
                                       core only after any access that the core kept, and
                                       is then served normally.
both resets at once                    An access that waits in the core while the core's
                                       synchronized reset and the register-port reset,
                                       synchronized into clk, are asserted together is
                                       dropped, and pins that are low together for at
                                       least four reg_clk cycles always give that overlap.
=====================================  ====================================================

Unit boundaries
---------------

The units keep to these rules, so that clock gating cannot lose an event.

* A command from the register block into a gated unit is a request level with
  its arguments, held until the unit's accept pulse (start, period write,
  decode).
* A unit's ``active`` output is high whenever it has work, a pending request
  or an event output set, so that a one-cycle event always sees the next edge
  that clears it.
* Event outputs (``evt_*``) are one-cycle pulses from registers.

Floorplan
---------

The core is sized from the first synthesis so that standard cells, taps and
macros fill 52% of it at first placement, with an aspect ratio of 1.3 to 1.
Data flows west to east.

::

   north  [h0 pair][h1 pair][h2 pair][h3 pair]  [mem a]
                                                 [mem c]
   west   input, mask | combiner, load | decoder | results, regs   east
   south  [h4 pair][h5 pair][h6 pair][h7 pair]  [mem b]

Each pair holds the two banks of one hypothesis, flush with the core edge. The
west bank is mirrored so that both pin edges face a shared channel of at least
14 um plus halos. The decoder SRAMs face their pins west, to the LLR update
units. ``u_llr_mem_c`` sits below ``u_llr_mem_a`` in the north-east corner,
because side by side the two would need a 195 um north edge.

The core is derived from the synthesized netlist by the floorplan stage.

============================================  ================
item                                          value
============================================  ================
standard cells, counted at their scan twins   6,653 um2
macros (16 x 280.9, 2 x 702.2, 1 x 361.2)     6,260 um2
taps and end caps                             about 250 um2
utilization at first placement                52%
core (aspect 1.30)                            180.8 x 139.1 um
============================================  ================

Spare clusters hold a NAND2, a NOR2, an XOR2, an AO22 with an inverter (the
kit has no MUX2), two more inverters and two scan flops, 1.37 um2 in all. At 2%
of about 6,880 um2 of cells, 109 clusters on a grid of 12.2 um pitch give
2.2%, under the 20 um limit. Their flops join the free-running clock or a
coarse-gated trunk, and those beside the register block take the free-running
clock, where the A1 status flags will live.

Timing
------

All figures are at the slow corner (SS, 0.63 V, 100 C) for setup and also at
the fast corner for hold, with 40 ps setup and 10 ps hold uncertainty and 5%
derates (10% on the SRAMs, which have only a typical view).

==================  ==========================  ============
interface           budget outside the block    clock
==================  ==========================  ============
LLR stream          500 ps                      ``clk``
results             625 ps                      ``clk``
register port       4.5 ns each way             ``reg_clk``
scan shift          5 ns each way               100 MHz
==================  ==========================  ============

Speed grades
~~~~~~~~~~~~

The block is built in two speed grades from the same RTL, testbench, pins,
modes and floorplan. They differ only in the period of ``clk`` and in the
layout settings that the faster grade adds.

==================================  ==========================  ==========================
item                                800 MHz grade (released)    900 MHz grade
==================================  ==========================  ==========================
sign-off levels, A0 and A1          ``pbch_decoder``,           ``pbch_decoder_900``,
                                    ``pbch_decoder_a1``         ``pbch_decoder_900_a1``
``clk`` period at SS                1.25 ns                     1.111 ns
bound on crossings and              1.25 ns                     1.111 ns
asynchronous inputs
``reg_clk``, scan shift             100 MHz each                100 MHz each
port budgets outside the block      as in the table above       as in the table above
decode time of one hypothesis       7.2 us (5,730 cycles)       6.4 us (5,730 cycles)
design description                  ``design.json``             ``design_900.json``
layout settings                     ``flow/config.tcl``         ``flow/config.tcl``, then
                                                                ``flow/grade_900.tcl``
==================================  ==========================  ==========================

The port budgets stay absolute in both grades, since the demodulator's
output delay and the wire to the cell-search controller do not scale with
this block's clock. Inside the block a result path therefore has 446 ps at
900 MHz where it has 585 ps at 800 MHz.

The period is given once, in the level's design description, and the
functional constraints read it from there (``DESIGN_DESCRIPTION`` names the
file). The 800 MHz grade is released and never changes: it builds from
release 1.1's RTL, constraints and settings, and ``make signoff`` compares
its final layouts with release 1.1's. Build the faster grade with
``GRADE=900`` on any make target.

Compact derivative
~~~~~~~~~~~~~~~~~~

The compact derivative is the 800 MHz A0 and its A1 respin in about 80% of
the area, for a chip with less room for the block: the same RTL, netlist,
testbench, cases, clocks, modes, port budgets, pin edges, spare-cell scheme
and respin script. Only its floorplan and layout settings are its own
(``flow/floorplan_compact.tcl``, ``flow/grade_compact.tcl``), and you build
it with ``GRADE=compact``. Its levels are ``pbch_decoder_compact`` and
``pbch_decoder_compact_a1``; the netlist before placement is the 800 MHz
grade's, byte for byte.

The core is derived from the die goal of 20,700 um2 on the row and site
grid at the aspect ratio 1.3: 460 rows of 2,993 sites, a core of
161.622 x 124.2 um (20,073.5 um2, 1.301:1) and a die of
163.782 x 126.36 um (20,695.5 um2). Cells, taps and macros fill 65.5% of its
core at first placement, against a planned 66 +- 2%; the released outline
plans 52%, and each level's utilization check holds it to its own figure.

::

   north  [h0 pair][h1 pair][h2 pair][h3 pair]  [mem a]
   west   input, mask | combiner, load | decoder [mem c] results, regs   east
   south  [h4 pair][h5 pair][h6 pair][h7 pair]  [mem b]

The released arrangement does not fit this outline: its north edge needs
175.0 um of a 161.6 um core, and with rows of at least 14 um kept in every
channel even the narrowest lanes leave it 0.62 um too wide
(``runs/floorplan_compact.rst``). The pairs keep the released rows, flush
with the north and south edges, with lane channels of 11.34 um between the
halos (15.3 um between the pin edges, against 19.1 um released), sized from
the 145 um2 of lane logic that each hypothesis has. mem a and mem b hold the
north-east and south-east corners, facing west across an 11.2 um memory
channel whose rows beside the bank rows are too short to keep; their pins
still meet rows where they reach the middle band. mem c stands between them,
set back 11 um from the east edge and facing west into the decoder, so that
the east pins span the whole 39.1 um between mem a and mem b. The strip east
of mem c is too narrow to keep rows and carries the pins' wires, and the
results and register-port cells sit in the rows above and below mem c.

==================================  ======================================
item                                compact derivative
==================================  ======================================
sign-off levels, A0 and A1          ``pbch_decoder_compact``,
                                    ``pbch_decoder_compact_a1``
``clk`` period at SS                1.25 ns, as the 800 MHz grade
die and core                        163.782 x 126.36 um; 161.622 x 124.2 um
utilization at first placement      65.5% (planned 66 +- 2%)
west pins (LLR stream, ``clk``,     35.2 to 91.1 um from the south edge of
resets, scan inputs)                the die, on M4
east pins (results, register port,  43.6 to 82.7 um, on M4
``reg_clk``, scan outputs)
design description                  ``design.json``
layout settings                     ``flow/config.tcl``, then
                                    ``flow/grade_compact.tcl``
==================================  ======================================
