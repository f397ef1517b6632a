Macro clocks on the gated layout
================================

With the inferred clock gates of run 9, most registers under the combiner and
decoder trunks sit behind a gate of their own, and the tree builder made 1,332
clock buffers where it had made 304. Two things in the clock tree stage had to
follow.

The search for the leaf driver that each macro clock pin copies had counted
any clock pin as a register, the inferred gates' own included. A macro could
then have been sized against a gate's clock pin, which arrives earlier than
the registers behind it. The search now stops at the inferred gates and takes
only tree buffers that clock registers directly, so a macro never hangs behind
a register group's own enable either.

On extracted wires, with each macro buffer fed from the parent net of its leaf
driver, the macro clock pins still arrived 16 ps after the combiner's
registers on average, and the last bank 28 ps after them. Every picosecond
there is hold that the repair pays for with buffers at the macro inputs. Each
macro buffer is now also tried on the net one level up the tree, in every
clock buffer size, and keeps the feed and size nearest to its leaf's
registers.

=========================================  ===============  ===============
figure (slow corner, late, extracted)      parent only      one level up
=========================================  ===============  ===============
combiner registers, mean arrival           327 ps           332 ps
macro clock pins, mean arrival             343 ps           336 ps
macro clock pins, latest                   356 ps           353 ps
hold buffers                               6,058            5,663
=========================================  ===============  ===============

Sign-off
--------

The layout with both changes (run 11 in ``runs.rst``) went through one whole
sign-off run of 32 minutes on eight jobs, from the project's own checkout,
and passed every check::

   PASS  slack        39 of 39 items passed, 376 s
   PASS  clocks       16 of 16 items passed, 907 s
   PASS  ir           2 of 2 items passed, 1394 s
   PASS  drc          3 of 3 items passed, 1813 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pbch_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=============================  =============  =============
figure                         run 10         run 11
=============================  =============  =============
setup slack, func, slow        +96 ps         +95.4 ps
hold slack, fast               +5 ps          +6.8 ps
clock skew, registers          37 ps          33 ps
clock slew at typical          41 ps          39.6 ps
port registers from the mean   8 ps           7 ps
static drop VDD / VSS          0.93%          0.94% / 0.82%
standard-cell area             7,895 um2      7,874 um2
power at the workload          39.3 mW        39.3 mW
=============================  =============  =============

Hold at the fast corner is the thinnest margin. The flow read 8.8 ps on its
own extraction against sign-off's 6.8 ps, and the hold margin of the repair
is 15 ps on estimated wires. The DRC deck ran on 57 of the die's 285 windows,
and every path through a macro rests on its typical view.
