Release 1.0 sign-off
====================

Release 1.0 is the design frozen at run 12 (A0) and run 13 (A1), with the
outline added to the specification's limits as a goal on the die area
(at most 25,900 um2). The RTL and the layout scripts did not change for the
release. Only the testbench gained a case (an SSB of the new cell while a
restart waits), and the documents, the layout picture and the limits changed.

Rebuild
-------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` was run once in a clean
clone of commit 9dfb278, placed beside the locked limits so that ``lock``
compares, with its build folder a link to another disk. It rebuilt both
revisions from the sources, and their final DEF files were byte for byte
those that the work tree's own build of the same files gave. The whole
command took 2 h 03 min and ended with exit status 0.

=================================================  ===========
step                                               wall time
=================================================  ===========
synthesis to A0 GDS                                5 min
A1 respin, its XOR and both view sets              3 min
A0 sign-off, eight jobs                            40 min
A1 sign-off, eight jobs                            35 min
own checks (idle power is most of it)              40 min
hand-off folder                                    under 1 min
=================================================  ===========

The own checks shared the machine with the two release runs below for their
last 21 minutes, which lengthened the idle-power simulations.

Both sign-off runs recorded their figures::

   SIGNOFF PASS pbch_decoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pbch_decoder_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` came out unchanged, so every recorded figure equals that
of runs 12 and 13. The eight own checks passed (``checks: 8 passed, 0
failed``) and ``make handoff`` wrote 26 files.

Release runs
------------

``signoff run --release`` was then run on both configurations in the same
clone, side by side at six jobs each. These are the commands of ``make
release``, which runs them one after the other. The verdict lines are::

   SIGNOFF PASS pbch_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pbch_decoder_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults

They took 46 and 49 minutes, and record compared every figure with
``runs/signoff.csv``. The checks not applicable have nothing to judge here:
A0 freezes nothing (frozen), the kit has no antenna rules, no committed view
is listed for rebuilding, no macro is a hardened block of the project's own
(levels), and no fault special to the project is listed. The excerpts are
``runs/signoff/pbch_decoder_a0_release.txt`` and
``runs/signoff/pbch_decoder_a1_release.txt``.

==============================  ==============  ==============
figure                          A0              A1
==============================  ==============  ==============
setup slack, SS                 +84.2 ps        +38.5 ps
hold slack, FF                  +3.5 ps         +3.5 ps
die area (goal 25,900 um2)      25,834.7 um2    25,834.7 um2
standard-cell area              7,853.6 um2     7,853.6 um2
power at the workload           39.35 mW        39.34 mW
line and branch coverage        99.8%, 99.6%    99.8%, 99.6%
mutants caught                  28 of 30        28 of 30
cells added, moved, resized     not applicable  0, 0, 0
==============================  ==============  ==============

Notes
-----

The ``rtl`` check, which compares the synthesized netlist with the RTL,
passed with a note that some compare points rest on 20,000 random cycles
rather than a proof: 3 of 30,641 in A0 and 2 of 30,663 in A1, all bits of
``u_decoder.unit_partial_sum``. The ``equiv`` check between the synthesized
and the final netlist is a full proof. Both compare with ``scan_en`` and
``test_mode`` low, and the scan outputs are left to the own scan shift check.
The fast-corner hold margin of 3.5 ps is the thinnest figure, and the
integration notes pass it on to the next level. Paths through the SRAMs and
register files are estimates, since their views are typical only.
