Release 1.4: the register-port reset keeps a waiting access
===========================================================

Release 1.4 changes the register block, so every level is laid out again:
the 800 MHz and 900 MHz grades and the compact derivative, each A0 and its
A1. Floorplans, constraints and layout settings are those of release 1.3.

Cause and fix
-------------

The core side of the register block held a captured access in
``access_pending`` and performed it when ``perform = access_pending & rst_n
& ~command_wait``. The register-port reset, taken into clk by its bit
synchronizer (``port_rst_clk_n``), cleared ``access_pending`` together with
``cross_ack``, so an access that the core had taken but that still waited,
behind a pending START or CTX_PERIOD write, was thrown away. A START lost in
this way left its context with the old cell ID and combined words.

``access_pending`` now survives a register-port reset alone. A new flag,
``access_orphan``, marks an access that was pending when that reset came.
It is performed when its wait ends, raises no ``cross_ack`` and loads no
``cross_rdata``, so a request raised after the reset is taken after it and
gets its own acknowledge and read data. Only the two synchronized resets
asserted together in clk clear a pending access, which gives an empty port
after power-up. No state can survive both resets and also be defined after
power-up, so an access that waits behind a core reset which a port reset
overlaps is dropped. The integration notes ask for both pins low together
for at least four reg_clk cycles at power-up, which always gives that
overlap.

================================================  =====================  =====================
run                                               register block of 1.3  register block of 1.4
================================================  =====================  =====================
testbench ``+test=reg_reset +phase=5.55``         BENCH FAIL (1 error)   BENCH PASS
the other eleven testbench runs                   not run                BENCH PASS
register block unit test                          FAIL (seed 1)          PASS (seeds 1 to 3)
================================================  =====================  =====================

The failing run ended with::

   ERROR in START waiting in the core behind a pending START, then a
   register-port reset: context of the START that waited in the core: read
   0018 gave 7f010141, expected 00000000 under mask 00030000

The unit test's new phase failed on the old block, in seed 1 before the
monitor fix below, with "the CTX_PERIOD
write that waited in the core was lost in the register-port reset" and "0
of 4 accesses that waited in the core survived". Its port monitor also
flagged "reg_ack rose without a request" 34 times in seed 1 on both blocks,
because it judged the request after the edge where the acknowledge rose,
not at it. The monitor now judges the request at that edge, and was seen to
fail on a port that acknowledges a withdrawn request.

Layouts
-------

The three grades were built side by side from commit 21093e6 with
``make layout-grade-GRADE`` at 5 threads each, in 13 minutes up to the
views, A1 and the scan order's equivalence proof. Every flow stage ran
as in release 1.3, and no setting changed. The flow's own timing on the
routed databases, before sign-off:

=========  ==============  ============  ==========================
grade      setup at SS     hold at FF    detailed-route markers
=========  ==============  ============  ==========================
800 MHz    +81.2 ps        +14.3 ps      0
900 MHz    +29.3 ps        +13.4 ps      0
compact    +115.8 ps       +10.0 ps      0
=========  ==============  ============  ==========================

Nothing missed, so the eco stage kept each routed database as it was.

The A1 route of the 900 MHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the 900 MHz A0, the route of the changed nets left 7 markers after 16
rounds, all on M2::

   violation type: Corner Spacing
       srcs: net:_13916_ net:a1_stub_tie_agree_first
       bbox = (154.9260, 76.5000) - (154.9300, 76.5180) on Layer M2
   violation type: Lef58EolKeepOut
       srcs: net:a1_flag_2_kept net:net2749
   a1 route: 7 routing violations

Two held nets caused them. ``_13916_`` passes 4 nm from the stub that the
cut leaves on A0's tie cell, and ``_38837_`` has M2 and M3 wires and vias
over the pins of spare cluster 45. Held nets are fixed shapes in the
scratch design, so no further rounds could clear them. The route script
now takes the held signal nets that the markers name off the held wiring,
keeping their connections, and routes them again with the changed nets
(commit badf28f). The second route left no marker::

   a1 route: routing again with 2 held nets: _13916_ _38837_
   a1 route: 0 routing violations after routing again
   a1 wires: 60 routed nets checked, 0 open
   a1 wires: 49186 unchanged nets compared with the start, 0 differ

These lines are from the first A1 build. The A1 built again with commit
f8dc734's read wiring (see Sign-off) met the same 7 markers and closed in
the same way, rerouting the same two nets. The 800 MHz and compact A1 routed
clean at the first route, and rebuilt with commit badf28f's scripts they
gave the same checksums as before.

================================  ===========  ===========  ===========
A1, as signed off                 800 MHz      900 MHz      compact
================================  ===========  ===========  ===========
spare cells taken (tie, flags)    1 and 30     1 and 30     1 and 30
pin moves, changed nets           96, 59       96, 63       96, 61
held nets routed again            0            2            0
nets with changed M1 vias         56           63           57
other nets equal to A0's text     49,658       49,182       49,224
XOR against A0, 20 layers         0            0            0
================================  ===========  ===========  ===========

Sign-off
--------

Each level had one whole run of the sign-off command with ``--record``,
which renews its row of ``signoff.csv``, at 5 threads, two at a time. A
release run needs a recording run of its own before it, and the second pass
fitted the time left on 3 levels only. Those runs, with their own
output folders, compared their figures with the renewed rows and passed::

   SIGNOFF PASS pbch_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pbch_decoder_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pbch_decoder_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Their excerpts (``signoff/release_1_4/*_release.txt``) differ from the
recording runs' only in ``record`` (pass) and the release bars (yes).

The first A1 runs failed. The 800 MHz A1 gave SIGNOFF FAIL (24 passed;
failed: gatesim, equiv, rtl, power, ir)::

   FAIL  equiv        5 of 6 items passed, 717 s
           fail registers: 4 of 9374 registers' next states differ from the
           synthesised netlist: u_regs.cross_rdata[24], ..., u_regs.cross_rdata[27]
   FAIL  gatesim      22 of 24 items passed, 2674 s
           fail final/test=workload,a1=1: ... word 2266: read 0008 gave 07f00000,
           expected 0ff00000 under mask ffffffff

The read-data registers now load on ``perform`` and not ``access_orphan``,
and synthesis merged that strobe into every bit's read terms, so the
script's choice of the read term at the capture gate fell on a CTX_PERIOD
read term and the flag reached the register only on that read. The 900 MHz
and compact A1 runs, started with the same script, were stopped. The script
now ORs each flag into its register's D input, gated by the load strobe
(commit f8dc734, ``doc/respin.rst``), and the three A1 were built again and
signed off. Their figures below are from those runs.

The verdict lines of the six runs that signed off::

   SIGNOFF PASS pbch_decoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pbch_decoder_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pbch_decoder_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pbch_decoder_900_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pbch_decoder_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pbch_decoder_compact_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The main figures, from each run's report (excerpts in
``signoff/release_1_4/``):

==============================  ==============  ==============  ==============  ==============  ==============  ==============
figure                          800 A0          800 A1          900 A0          900 A1          compact A0      compact A1
==============================  ==============  ==============  ==============  ==============  ==============  ==============
setup at SS                     +95.0 ps        +95.0 ps        +34.9 ps        +35.7 ps        +110.8 ps       +111.2 ps
hold at FF                      +14.0 ps        +14.0 ps        +13.1 ps        +13.1 ps        +13.8 ps        +13.8 ps
shift setup at SS               +4.45 ns        +4.44 ns        +4.52 ns        +4.52 ns        +4.50 ns        +4.50 ns
power at the workload           39.45 mW        39.45 mW        43.87 mW        43.87 mW        39.37 mW        39.37 mW
IR drop, VDD                    0.94%           0.94%           1.04%           1.04%           0.68%           0.68%
IR drop, VSS                    0.83%           0.83%           0.92%           0.92%           0.65%           0.65%
signal wire                     391,013 um      392,395 um      387,652 um      389,068 um      384,040 um      385,083 um
placed cells                    47,634          47,634          47,229          47,229          47,213          47,213
cells added, moved (A1)         n/a             0, 0            n/a             0, 0            n/a             0, 0
nets rerouted (A1)              n/a             58              n/a             65              n/a             60
==============================  ==============  ==============  ==============  ==============  ==============  ==============

Own checks
----------

Each grade's nine own checks ran at its own clock and against its own
settings, the three grades side by side at one thread each, beside the first
sign-off runs. All passed:

===================================  ==================  ==================  ==================
own check                            800 MHz             900 MHz             compact
===================================  ==================  ==================  ==================
utilization (limit)                  52.7% (52 +- 2)     52.6% (52 +- 2)     65.9% (66 +- 2)
port-register skew, SS (limit)       8.9 ps (62.5)       6.9 ps (55.6)       7.3 ps (62.5)
port-register skew, FF (limit)       5.0 ps (62.5)       7.6 ps (55.6)       7.0 ps (62.5)
decoder macro lead, SS (0 to 160)    106.0 to 120.5 ps   114.9 to 131.0 ps   133.7 to 143.0 ps
combiner macro lead, SS (0 to 160)   47.2 to 77.8 ps     58.3 to 90.0 ps     56.0 to 83.5 ps
SLVT share (limit 28%)               1.9%                4.5%                5.9%
spare cells (at least 2%)            2.035%              2.147%              2.168%
farthest cell from a spare cluster   12.06 um            12.03 um            10.20 um
hold-repair cells, at scan inputs    1,425, 230          1,281, 316          1,406, 377
idle standard-cell power (15%)       12.9%               12.0%               12.5%
scan chains shifting                 8 of 8              8 of 8              8 of 8
unknown control outputs after reset  0                   0                   0
signal wires on M1                   0                   0                   0
===================================  ==================  ==================  ==================

The own checks run on each grade's A0 only.

Comparisons
-----------

``compact-netlist-compare`` found the derivative's netlist equal to the
800 MHz grade's. The scan order's equivalence proof passed on each grade
(verdict EQUIVALENT with the scan enable held at 0). ``make layout-sums``
wrote ``release_1_4.sha256`` from the twelve final DEF and GDS files, and
``release-compare`` then passed on all twelve.

CI and hand-off
---------------

``.ci/run`` ran once in a clean clone of commit e428f69 with an empty HOME,
beside the compact A1 sign-off run, and exited 0 after 925 s with
"ci: 4 parts passed" (the function checks and the early sign-off of the
three A0 levels, each SIGNOFF PARTIAL with its own checks passed).
``make handoff`` wrote 78 files in ``build/handoff``.

What was not run
----------------

* The release bars on ``pbch_decoder_900_a1``, ``pbch_decoder_compact`` and
  ``pbch_decoder_compact_a1``.
* ``make signoff`` as one command from a clean clone. Its phases ran by hand
  in the working tree, and the own checks ran at one thread each beside the
  first sign-off runs.
* The own checks of the A1 levels, as before; the A1 levels rest on their
  sign-off runs and the XOR.
* The macro clock lead trace of ``trace_macro_clock_lead.rst`` on the new
  layouts.
