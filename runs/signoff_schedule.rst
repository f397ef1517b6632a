Sign-off schedule
=================

``make signoff`` builds the three grades from the sources, signs off their
six levels, runs the own checks of each grade and gathers the hand-off. It
runs in four phases whose memory peaks never meet:

===========  ==================================================  =====================================
phase        steps                                               side by side
===========  ==================================================  =====================================
layout       synthesis to GDS, views, A1 with its XOR, the       three grades at 5 threads each
             scan order's equivalence, the derivative's
             netlist against the 800 MHz one, every final
             DEF and GDS against release 1.3's checksums
sign-off     ``signoff run`` on the six levels                   2 runs at 5 threads each
own checks   the nine own checks of each grade                   three grades
hand-off     ``build/handoff``                                   one step
===========  ==================================================  =====================================

Every step runs under ``flow/measure.py``, which samples the step's process
tree about once a second (less often when the machine is busy: 6,137
samples in the 8,690 s of the release run's sign-off phase) and appends its wall time and peak memory to
``build/measure/steps.tsv``. The peak is the sum of the proportional set size
(Pss) of the tree, which shares a page among the processes that map it, so
the peaks of steps that run together add up. The whole run is measured the
same way in ``build/measure/run.tsv``, with the machine's used memory over
time in ``build/measure/machine.trace``. ``flow/measure_table.py`` writes the
tables below from those files, naming each tool by the kind of step it runs.

Measurements behind the schedule
--------------------------------

Before the schedule was set, four steps were measured under
``flow/measure.py``, all at once and beside a rebuild of release 1.3 at 3
threads (the check of the release comparison below). Three ran on the build
of release 1.3's clean clone: the release-bar sign-off runs of the 900 MHz A0
and the compact A1 at 5 threads, and the 900 MHz grade's own checks. The
fourth was the 900 MHz grade's whole layout phase at 5 threads, in a clean
clone of commit 21594af. The wall times are therefore longer than on a quiet
machine, while each peak is that step's own. Times are UTC. The table was written by ``flow/measure_table.py`` from the
steps' measurement table::

   ===========================================  ========  =====  ====  ============  ============  ===========  ===============================================================================
   step                                         start     wall   exit  peak Pss GiB  peak RSS GiB  machine GiB  largest at peak
   ===========================================  ========  =====  ====  ============  ============  ===========  ===============================================================================
   pre:checks:900                               10:52:34  44:30  0     0.91          0.94          17.23        layout 0.91, make 0.00
   pre:signoff-release:pbch_decoder_compact_a1  10:52:34  59:52  0     13.38         13.50         26.66        python3 7.18, openroad.bin 5.18 in signoff/meas_pbch_decoder_compact_a1/routing
   pre:signoff-release:pbch_decoder_900         10:52:34  66:49  0     15.57         15.82         26.21        python3 5.91, openroad.bin 2.12 in timing/shift/SS
   pre:layout-grade:900                         10:59:53  22:35  0     3.48          3.51          19.76        layout 3.47, python3 0.01
   ===========================================  ========  =====  ====  ============  ============  ===========  ===============================================================================

Both sign-off runs passed with the release bars on release 1.3's layouts::

   SIGNOFF PASS pbch_decoder_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pbch_decoder_compact_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults

and the 900 MHz own checks, which release 1.3 left unfinished, passed on its
layout (``checks: 9 passed, 0 failed``, idle power 12.4% of the workload's).

A sign-off run's peak comes in its timing step, when the run's own process
(5.9 GiB, holding the design) is joined by one timing process for each
corner and mode (about 2.1 GiB each), as many at a time as the run has
threads. The compact A1 peaked in its routing check instead (7.2 GiB and a
5.2 GiB router process). The layout steps stay under 3.5 GiB, detailed
routing being the largest, and the own checks under 1 GiB.

The concurrency follows from the largest peak at each phase. The machine has
47.2 GiB (``MemTotal``) and uses about 1 GiB at rest, and a margin of 25%
(11.8 GiB) is kept free at the summed peaks:

==========  ============  ===========================  ===========  ==============
phase       peak a step   steps side by side           summed peak  left free
==========  ============  ===========================  ===========  ==============
layout      3.5 GiB       3 (one a grade)              11.4 GiB     35.8 GiB
sign-off    15.6 GiB      2 (``SIGNOFF_RUNS``)         32.1 GiB     15.1 GiB
own checks  0.9 GiB       3 (one a grade)              3.7 GiB      43.5 GiB
==========  ============  ===========================  ===========  ==============

Three sign-off runs would need 47.8 GiB with no margin at all, which is more
than the machine has, and release 1.3 lost two runs to the out-of-memory
killer with three of them beside the release 1.2 rebuild. The thread count of
a sign-off run stays at the 5 that was measured, since every thread can add a
timing process of 2.1 GiB. Two runs of 5 threads leave 5 of the 15 cores for
the make processes and the samplers. ``SIGNOFF_RUNS``, ``SIGNOFF_THREADS``,
``LAYOUT_THREADS`` and ``CHECK_GRADE_THREADS`` can be set on the command line
for another machine, after measuring it.

Comparison by checksum
----------------------

Every level's final DEF and GDS are held against ``runs/release_1_3.sha256``,
which ``make layout-sums`` wrote from the build of release 1.3's clean clone
(commit e86f0f9). Both writers are byte-stable. The same twelve checksums
came from four builds made at different times: release 1.3's clean clone,
the development build of the same commit, a clean clone of commit 21594af
(the 900 MHz grade, measured above) and release 1.3's own rebuild in a work
tree (below). The four released files also equal release 1.2's build of the
day before. The GDS files carry no date, so the XOR on every layer is needed
only where a checksum differs.

Where one differs, the comparison rebuilds release 1.3 from its commit in a
work tree, in the layout phase, compares the grade's GDS files with it by XOR
on every layer, and fails. That path was run once with one checksum altered
(``make release-compare RELEASE_SUMS=`` a copy with the 800 MHz A0 GDS's sum
changed), and it failed as it must::

   build/flow/final/pbch_decoder.gds: FAILED
   sha256sum: WARNING: 1 computed checksum did NOT match
   xor: 0 differences on 43 layers, written to build/release_compare/800_a0_xor.csv
   xor: 0 differences on 43 layers, written to build/release_compare/800_a1_xor.csv
   make: *** [verify.mk:198: release-compare] Error 1

The XOR found the layers equal, since only the checksum list had been
changed, and the other two grades' files passed their checksums. The rebuilt
release 1.3 gave the same twelve checksums.

The release run
---------------

Release 1.3.1's run (``release_1_3_1.rst``: ``make signoff
SIGNOFF_FLAGS=--release`` in a clean clone of commit b05da0d, with the
settings above) measured every step. Its phases, from the whole run's
machine trace (the run's own process tree and the machine's used memory,
sampled together):

===========  ========  =======  ====================  ======================
phase        start     wall     peak of the run, Pss  peak of machine in use
===========  ========  =======  ====================  ======================
layout       13:41:11  17:30    9.22 GiB              9.53 GiB
sign-off     13:58:41  2:24:50  29.75 GiB             30.54 GiB
own checks   16:23:31  30:38    2.09 GiB              2.71 GiB
hand-off     16:54:09  0:46     0.01 GiB              0.71 GiB
whole run    13:41:11  3:13:43  29.75 GiB             30.54 GiB
===========  ========  =======  ====================  ======================

The hand-off's time includes the printing of the verdicts, and its copies
are not measured as a step of their own. The largest step of each phase:

===========  ===================================  =========  ===================================================
phase        step                                 peak Pss   largest processes at its peak
===========  ===================================  =========  ===================================================
layout       ``flow/route`` (800 MHz A0)          3.92 GiB   the layout process 3.92 GiB
sign-off     ``signoff/pbch_decoder_900_a1``      16.76 GiB  the run's own 5.02 GiB, two timing processes of
                                                             2.11 GiB (func at TT, shift at SS)
own checks   ``checks/900``                       0.93 GiB   the layout process of the idle-power check 0.92 GiB
===========  ===================================  =========  ===================================================

The 800 MHz grade's routing step (3.92 GiB) and the 900 MHz A1's sign-off
run (16.76 GiB) peaked higher than the pre-measurement of other levels
(3.48 and 15.57 GiB). Taken at 16.8 GiB each, two sign-off runs need
33.5 GiB and leave 13.7 GiB, still above the 11.8 GiB margin; three would
need 50.3 GiB. The two runs' peaks did not meet in time: the machine's use
reached 30.5 GiB at most, against 32.6 GiB for the sum of the two largest
peaks that ran together. So ``SIGNOFF_RUNS`` stays at 2. The layout phase
peaked at 9.5 GiB with three grades at once, far below its 11.4 GiB
estimate's limit, and no step was stopped by the out-of-memory killer.

The sign-off phase, two runs at 5 threads, leaves 5 of the 15 cores
without a sign-off thread. A third run does not fit in memory, and a run
at 7 threads was not measured, so its peak (up to 2.1 GiB more for each
timing process) is unknown and the thread count stays at 5.

The whole step table is in ``release_1_3_1.rst``.
