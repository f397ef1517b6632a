Release 1.3 sign-off
====================

Release 1.3 adds the compact derivative, the layout of run 31
(``compact.rst``) and its A1 respin, beside the four levels of release 1.2,
which it leaves as released. The derivative's two levels include locked
limits of their own, which differ from the 800 MHz ones only in the die-area
goal (20,700 um2).

Rebuild
-------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` was run in a clean clone
of commit e86f0f9, placed beside the locked limits so that ``lock``
compares, with its build folder a link to another disk. It built the two
grades and the derivative side by side and rebuilt release 1.2 from its
commit in a work tree of its own. The derivative's A0 final DEF equalled run
31's in the work tree byte for byte, and the released levels' final DEF
files equalled release 1.2's checksums.

The three levels' pairs of recording runs ran side by side (``make signoff``
runs one sign-off run at a time for each level), beside the release 1.2
rebuild. About half an hour in, the kernel's out-of-memory killer stopped the
900 MHz A0 recording run, while the release 1.2 work tree was still building
its layouts beside the three sign-off runs. ``make signoff`` then finished the
other two levels and ended with exit status 2. The 900 MHz level's part,
``make signoff-grade-900 THREADS=8 SIGNOFF_FLAGS=--record``, was run again by
hand in the same clone, and the steps that follow the levels in ``make
signoff`` (``compact-netlist-compare``, ``release-compare`` and ``handoff``)
were run by hand after it, as the target runs them.

The six recording runs gave::

   SIGNOFF PASS pbch_decoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pbch_decoder_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pbch_decoder_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pbch_decoder_900_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pbch_decoder_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pbch_decoder_compact_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` gained the rows of the two compact levels, and the rows
of the four released levels came out as recorded before. The own checks
passed on the 800 MHz grade and on the derivative (``checks: 9 passed, 0
failed``), with the 800 MHz figures unchanged and the derivative's those of
run 31: idle power 12.6%, hold cells 1,348 with 353 at scan inputs, SLVT
1.8%, spares 2.173% in 123 clusters within 10.56 um, utilization 66.0%
against its own 66 +- 2%. The 900 MHz grade's own checks, run again with its
part, had not ended when the session's time ran out, so in this release they
rest on release 1.2's run on the same layout (``release_1_2.rst``).

=====================================  ==================================
comparison                             result
=====================================  ==================================
derivative's netlist, 800 MHz netlist  equal byte for byte (``cmp``)
derivative's A0 final DEF, run 31      equal byte for byte (``sha256``)
released A0 and A1 final DEF, rebuilt  equal byte for byte (``cmp``), both grades
release 1.2 at commit c568597
released DEF files, release 1.2        equal (4 files, ``runs/release_1_2.sha256``)
checksums
released A0 and A1 GDS, rebuilt 1.2    XOR empty on all 43 layers, A0 and A1 of both grades
=====================================  ==================================

``make handoff`` then wrote 78 files in ``build/handoff``, six levels' A0 and A1.

Release runs
------------

``signoff run --release`` ran on the six configurations in the same clone,
each level's once its recording run had written its row, started with the
highest out-of-memory score so that the kernel would stop a release run
rather than a recording run. The first release run of the compact A0 was
stopped that way while three recording runs were beside it, and was started
again from the beginning. From then on at most four sign-off runs ran at a
time, of which the release runs were the ones at risk. The verdict lines are::

   SIGNOFF PASS pbch_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pbch_decoder_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pbch_decoder_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pbch_decoder_900_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pbch_decoder_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pbch_decoder_compact_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Record compared every figure with ``runs/signoff.csv``. The checks not
applicable have nothing to judge here, for the reasons in ``release_1_1.rst``.

These are the recording runs' figures of the new levels. The release runs
compared the same figures with ``runs/signoff.csv``.

===========================  ================  ================
figure                       compact A0        compact A1
===========================  ================  ================
setup slack, SS              +69.9 ps          +69.9 ps
hold slack, FF               +13.7 ps          +13.7 ps
die area (goal 20,700 um2)   20,695.5 um2      20,695.5 um2
cell area (goal 7,750 um2)   7,509.9 um2       7,509.9 um2
power at the workload        39.34 mW          39.34 mW
port-register skew           19.8 ps           19.9 ps
line and branch coverage     99.8%, 99.6%      99.8%, 99.6%
cells added, moved, resized  not applicable    0, 0, 0
nets routed again            not applicable    56
===========================  ================  ================

The excerpts of the runs are in ``runs/signoff/release_1_3/``.

Notes
-----

The ``rtl`` check passed with a note that a few compare points of
``u_decoder.unit_partial_sum`` rest on 20,000 random cycles rather than a
proof, on every level. The ``equiv`` check between the synthesized and the
final netlist is a full proof. Paths through the SRAMs and register files are
estimates, since their views are typical only. Power and IR drop take the
locked macro power estimates of each level.
