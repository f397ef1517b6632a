Release 1.1 sign-off
====================

Release 1.1 is the layout of run 22 (``scan_order_hold.rst``) and its A1
respin. The RTL, testbench, test cases, budgets and outline are those of
release 1.0. The testbench, its cases and the A1 bench patch are now locked
beside the limits, which gained a goal on the standard-cell area (at most
7,750 um2).

Rebuild
-------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` was run once in a clean
clone of commit d023c30, placed beside the locked limits so that ``lock``
compares, with its build folder a link to another disk. It rebuilt both
revisions from the sources, and their final DEF files were byte for byte
those that the work tree's own build of the same files gave. The whole
command took 1 h 58 min and ended with exit status 0.

=================================================  ===========
step                                               wall time
=================================================  ===========
synthesis to A0 GDS                                10 min
A1 respin, its XOR and both view sets              8 min
equivalence of the scan order stage with the RTL   under 1 min
A0 sign-off, eight jobs                            39 min
A1 sign-off, eight jobs                            35 min
own checks (idle power is most of it)              26 min
hand-off folder                                    under 1 min
=================================================  ===========

The A1 sign-off and the own checks shared the machine with the release runs
below, which lengthened them.

Both sign-off runs recorded their figures::

   SIGNOFF PASS pbch_decoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pbch_decoder_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` came out as the work tree's own sign-off runs of the
same files had recorded it. The nine own checks passed (``checks: 9 passed, 0
failed``, idle power 11.9%, hold cells 1,426 with 239 at scan inputs), and ``make handoff`` wrote 26
files. Besides the two sign-off runs, the command proved the netlist of the
scan order stage equal to the RTL with ``scan_en`` low.

Release runs
------------

``signoff run --release`` was then run on both configurations in the same
clone. The A0 run started once the A1 sign-off of ``make signoff`` had begun
and took 44 minutes, and the A1 run followed that sign-off and took 39
minutes. These are the commands of ``make release``, which runs them one
after the other. The
verdict lines are::

   SIGNOFF PASS pbch_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pbch_decoder_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Record compared every figure with ``runs/signoff.csv``. The checks not
applicable have nothing to judge here: A0 freezes nothing (frozen), the kit
has no antenna rules, no committed view is listed for rebuilding, no macro is
a hardened block of the project's own (levels), and no fault special to the
project is listed. The excerpts are ``runs/signoff/pbch_decoder_a0_release.txt``
and ``runs/signoff/pbch_decoder_a1_release.txt``.

==============================  ==============  ==============
figure                          A0              A1
==============================  ==============  ==============
setup slack, SS                 +124.6 ps       +124.6 ps
hold slack, FF                  +13.6 ps        +13.6 ps
die area (goal 25,900 um2)      25,834.7 um2    25,834.7 um2
standard-cell area (goal 7,750  7,530.2 um2     7,530.2 um2
um2)
power at the workload           39.35 mW        39.35 mW
line and branch coverage        99.8%, 99.6%    99.8%, 99.6%
mutants caught                  28 of 30        28 of 30
cells added, moved, resized     not applicable  0, 0, 0
==============================  ==============  ==============

Against release 1.0
-------------------

=========================================  ==============  ==============
figure                                     1.0             1.1
=========================================  ==============  ==============
hold-repair cells                          5,121           1,426
at scan inputs                             2,962           239
at SRAM pins                               1,304           386
at flip-flop data pins                     814             778
other                                      41              23
their area                                 408.1 um2       92.9 um2
standard-cell area                         7,853.6 um2     7,530.2 um2
setup slack, SS, A0 and A1                 +84.2, +38.5    +124.6, +124.6
hold slack, FF, A0 and A1                  +3.5, +3.5      +13.6, +13.6
power at the workload                      39.35 mW        39.35 mW
idle standard-cell power                   12.2%           11.9%
spare cells                                2.43%           2.04%
=========================================  ==============  ==============

Notes
-----

The ``rtl`` check passed with a note that some compare points rest on
20,000 random cycles rather than a proof: 3 of 30,594 in A0 and 2 of 30,617 in A1, all bits of
``u_decoder.unit_partial_sum``. The ``equiv`` check between the synthesized
and the final netlist is a full proof. Both compare with ``scan_en`` and
``test_mode`` low, and the scan outputs are left to the own scan shift check.
Paths through the SRAMs and register files are estimates, since their views
are typical only.
