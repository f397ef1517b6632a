Sign-off of the gated layout
============================

This is the whole sign-off run of the layout built with inferred clock gates
and spare flops on trunks (``clock_gating.rst``), on the files of commit
7364a30. It ran from a second checkout of that commit with its own build
folder, so its ``lock`` check found no locked folder beside the checkout and
printed N/A, as did the CI run of a fresh clone of the same commit. The
``--only`` runs from the project's own checkout passed ``lock``. It took 39 minutes on eight jobs.

::

   PASS  equiv        6 of 6 items passed, 250 s
   PASS  slack        39 of 39 items passed, 515 s
   PASS  crossings    7 of 7 items passed, 517 s
   PASS  drc          3 of 3 items passed, 2152 s
   PASS  gatesim      24 of 24 items passed, 2189 s
   PASS  ir           2 of 2 items passed, 2285 s
   PASS  mutants      2 of 2 items passed, 2350 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL pbch_decoder (not signed off): 27 passed; failed: record;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every check of the design passed. ``record`` failed because
``runs/signoff.csv`` did not exist yet. It was written afterwards by a run
with ``--record`` on the checks that give the recorded figures (bench, size,
placement, routing, power, slack, constrained, exceptions) and is committed.
No whole run has been made since, so the block is not yet signed off.

===========================  ==============  ==============  =============
figure                       first run       gated layout    limit
===========================  ==============  ==============  =============
setup slack, func, SS        +124 ps         +96 ps          0
hold slack, func, FF         +13 ps          +5 ps           0
hold slack, shift            -91 ps          +5 ps           0
IR drop                      3.17%           0.93%           2%
DRC markers                  3,799           0               0
placed cells                 52,415          51,644
standard-cell area           8,056 um2       7,895 um2
utilization after routing    54.8%           56.8%
power at workload            43.7 mW         39.3 mW
===========================  ==============  ==============  =============

The first run's column is the run of ``signoff_first_layout.rst``, before its
layout fixes. Power is at the typical corner with the workload run's
activity; 33.9 mW of the 39.3 mW is the SRAMs' stated power.
