CI time
=======

CI runs ``bash .ci/run``, which installs what the checks use and runs the
README's test command, ``make ci``. Its time was measured on this machine
(15 cores, 47.2 GiB) as CI runs it: in a clean clone of the commit, with no
build folder, an empty ``HOME``, and nothing else running, under
``flow/measure.py`` for the wall time and the peak memory of the whole
process tree.

=========  ====================================  ========  ============  ================
commit     how ``make ci`` runs its parts            wall      peak Pss      machine in use
=========  ====================================  ========  ============  ================
b64839a    one after another, 4 threads each     20:29     2.84 GiB      3.71 GiB
3db963a    side by side: function at 3 threads,  10:47     8.55 GiB      9.23 GiB
           three early flows at 4 each
=========  ====================================  ========  ============  ================

Commit b64839a is release 1.3, whose ``make ci`` ran the function part and
the three early flows one after another. From commit 47e902c on they run
side by side, with thread counts that add up to the 15 cores
(``CI_FUNCTION_THREADS`` = 3, ``CI_EARLY_THREADS`` = 4). Both runs did every
check CI runs: the model's self-test, the function part (``lock``,
``design``, ``bench``, ``coverage`` and ``mutants`` of the 800 MHz A0, since
the function is the same on every level) and the early sign-off of the three
A0 levels on their stitched placements. ``lock`` is not applicable in both,
since a clone of the repository alone has no locked limits beside it. The
commits after 3db963a change only documents and ``tools/`` name lists.

At 3db963a the three early flows ended about 5 minutes in, and the function
part about 10.5 minutes in; its ``mutants`` check took 637 s of it at 3
threads (``bench`` 266 s, ``coverage`` 275 s). The function part's mutant
check therefore sets CI's time, with 12 cores idle in its last 5 minutes.
At b64839a the same check took 485 s at 4 threads. The time is within the
20-minute aim, so the thread counts were not changed further. Running the
four parts together raises CI's peak memory from 2.84 to 8.55 GiB, far
inside the machine's 47.2 GiB.

Commits 47e902c to b05da0d declared CI's parts phony, and make looks up no
pattern rule for a phony target, so ``make ci`` ran the function part and
silently skipped the three early flows. None of those commits had been
through CI. Commit 3db963a gives the early parts a static pattern rule and
makes ``make ci`` fail unless each part's log ends with a passing verdict;
that guard was seen to fail on missing logs and on a log with a failing
verdict. The figure above is of 3db963a, with all four parts run.

The measurements were run one after the other, after release 1.3.1's run had
ended, with nothing else on the machine, by ``flow/measure.py`` around
``bash .ci/run`` (the copy of 3db963a for both, since b64839a has none),
which wrote the table ``ci_time.tsv`` beside this record.

