Release 1.2 sign-off
====================

Release 1.2 adds the 900 MHz grade, the layout of run 26 (``grade_900.rst``)
and its A1 respin, beside the 800 MHz grade of release 1.1, which it leaves
as released. The RTL, testbench, test cases, budgets and outline are those of
release 1.1 in both grades. The 900 MHz levels include locked limits of their
own, which differ from the 800 MHz ones in the period of ``clk``, the bound on
crossings and asynchronous inputs (both 1.111 ns) and the macro power
estimates (scaled with the clock).

Rebuild
-------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` was run in a clean clone
of commit 3ddedfe, placed beside the locked limits so that ``lock`` compares,
with its build folder a link to another disk and an empty home folder. It
built both grades side by side and rebuilt release 1.1 from its source
commit in a work tree of its own. The 900 MHz A0 and A1 final DEF files
equalled those of run 26 in the work tree byte for byte, and the 800 MHz
ones release 1.1's.

The first run of the command ended with exit status 2 after 1 h 30 min. Both
A0 sign-off runs had passed and recorded their figures, but the kernel's
out-of-memory killer stopped both A1 sign-off runs, because two release runs
had been started beside them on the same 47 GB machine. The command was run
again in the same clone, with fewer sign-off runs beside it. Its layouts,
views and respins were up to date by content, so it went straight to the
equivalence runs and the four sign-off runs. That run took 2 h 55 min and ended
with exit status 0.

The four sign-off runs recorded their figures::

   SIGNOFF PASS pbch_decoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pbch_decoder_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pbch_decoder_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pbch_decoder_900_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` gained the rows of the two 900 MHz levels, and the rows
of the 800 MHz levels came out as release 1.1 had recorded them. The own
checks passed on both grades (``checks: 9 passed, 0 failed`` on each; at 900 MHz idle power 12.4%, hold cells 1,401 with 251 at scan inputs, SLVT 1.3% and spares 2.12%; at 800 MHz the figures of release 1.1, idle power 11.9% and hold cells 1,426 with 239 at scan inputs). The command also proved both
grades' scan order netlists equal to the RTL with ``scan_en`` low, and
``make handoff`` wrote 52 files.

The 800 MHz levels against release 1.1
--------------------------------------

``release-compare`` rebuilt release 1.1 from commit d023c30 and compared:

======================================  ==================================
comparison                              result
======================================  ==================================
800 MHz A0 final DEF, rebuilt 1.1       equal byte for byte (``cmp``)
800 MHz A1 final DEF, rebuilt 1.1       equal byte for byte (``cmp``)
both DEF files, release 1.1 checksums   equal (``runs/release_1_1.sha256``)
800 MHz A0 GDS against rebuilt 1.1      XOR empty on all 43 layers
800 MHz A1 GDS against rebuilt 1.1      XOR empty on all 43 layers
======================================  ==================================

The comparison was seen to fail once in the work tree, with the 800 MHz
spare growth set to 1.13 in place of 1.12::

   cmp build/flow/final/pbch_decoder.def build/release_1_1/build/flow/final/pbch_decoder.def
   build/flow/final/pbch_decoder.def build/release_1_1/build/flow/final/pbch_decoder.def differ: byte 102977, line 1602
   make: *** [verify.mk:84: release-compare] Error 1

Release runs
------------

``signoff run --release`` was run on all four configurations in the same
clone, beside the second run of ``make signoff``, with at most three
sign-off runs at a time once the first attempt had shown the limit. These
are the commands of ``make release``, which runs them one after the other.
Each release run was started with the highest out-of-memory score, so that
the kernel would stop it rather than a recording run, and a run that was
stopped was started again from the beginning: the 800 MHz A0 run once, the
900 MHz A0 run twice (once by hand, to free memory) and the 900 MHz A1 run
once. The 900 MHz runs started after their level's recording run had
written its row. The verdict lines of the runs that completed are::

   SIGNOFF PASS pbch_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pbch_decoder_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pbch_decoder_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pbch_decoder_900_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Record compared every figure with ``runs/signoff.csv``. The checks not
applicable have nothing to judge here, for the reasons in
``release_1_1.rst``. The excerpts are in ``runs/signoff/``.

These are the recording runs' figures. The release runs compared the same
figures with ``runs/signoff.csv``.

===========================  ==============  ============  ==============  ============
figure                       800 MHz A0      800 MHz A1    900 MHz A0      900 MHz A1
===========================  ==============  ============  ==============  ============
setup slack, SS              +124.6 ps       +124.6 ps     +50.4 ps        +47.2 ps
hold slack, FF               +13.6 ps        +13.6 ps      +12.5 ps        +12.5 ps
die area (goal 25,900 um2)   25,834.7 um2    25,834.7 um2  25,834.7 um2    25,834.7 um2
cell area (goal 7,750 um2)   7,530.2 um2     7,530.2 um2   7,632.3 um2     7,632.3 um2
power at the workload        39.35 mW        39.35 mW      44.32 mW        44.31 mW
port-register skew           14.9 ps         15.0 ps       19.5 ps         19.6 ps
line and branch coverage     99.8%, 99.6%    99.8%, 99.6%  99.8%, 99.6%    99.8%, 99.6%
cells added, moved, resized  not applicable  0, 0, 0       not applicable  0, 0, 0
nets routed again            not applicable  55            not applicable  58
===========================  ==============  ============  ==============  ============

Notes
-----

The ``rtl`` check passed with a note that a few compare points of
``u_decoder.unit_partial_sum`` rest on 20,000 random cycles rather than a
proof, in both grades. The ``equiv`` check between the synthesized and the
final netlist is a full proof. Both compare with ``scan_en`` and
``test_mode`` low, and the scan outputs are left to the own scan shift check.
Paths through the SRAMs and register files are estimates, since their views
are typical only. Power and IR drop take the locked macro power estimates of
each grade (1.2 and 1.6 mW at 800 MHz, 1.35 and 1.8 mW at 900 MHz).

Release runs killed by the out-of-memory killer were started again from
the beginning. They were started with the highest out-of-memory score, so
that the kernel would stop a release run rather than a recording run.
