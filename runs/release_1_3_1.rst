Release 1.3.1 sign-off
======================

Release 1.3.1 changes no design file and no layout. It makes one unattended
``make signoff`` run, from a clean clone, sign off all six levels with the
release bars and pass the own checks of all three grades, in phases
scheduled from measured memory (``signoff_schedule.rst``).

The run
-------

``make signoff SIGNOFF_FLAGS=--release`` was run once, with no hand step, in
a clean clone of commit b05da0d placed beside the locked limits, with its
build folder a link to an empty folder on another path. The machine had just
started (15 cores, 47.2 GiB, no swap), and nothing else ran beside it. The
kernel log held no out-of-memory kill before the run and none after it.
An earlier start of the same run, in a clean clone of commit ba7ae69 (which
differs from b05da0d only in make comments, ``flow/measure_table.py``, its
name list and ``tools/README.rst``), was cut off in its sign-off phase when the machine
was shut down; only the run recorded here went from start to end.

=====================  ==========================================
figure                 result
=====================  ==========================================
exit status            0
wall time              3 h 13 min 43 s (11,623 s), 13:41:11 to 16:54:54 UTC
peak memory            30.54 GiB of the machine in use; 29.75 GiB Pss of the run's processes
=====================  ==========================================

The peak came in the sign-off phase, with the 800 MHz A0 and A1 runs side
by side in their timing steps. The phases, the schedule and its derivation
are in ``signoff_schedule.rst``. The run used 914% of one core on average
(98,868 s of user time).

The verdict lines, as ``make signoff`` printed them at its end::

   SIGNOFF PASS pbch_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pbch_decoder_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pbch_decoder_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pbch_decoder_900_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pbch_decoder_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pbch_decoder_compact_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   checks 800: checks: 9 passed, 0 failed
   checks 900: checks: 9 passed, 0 failed
   checks compact: checks: 9 passed, 0 failed

Every level took the release bars in its only sign-off run: ``record``
compared each run's figures with ``signoff.csv`` and passed. The checks not
applicable have nothing to judge here, for the reasons in
``release_1_1.rst``. The excerpts of the six runs are in
``signoff/release_1_3_1/``.

Own checks
----------

Each grade's nine own checks ran at its own clock and against its own
settings, side by side, in the phase after the sign-off runs. All passed;
every figure equals release 1.3's (``release_1_3.rst``) and, for the
900 MHz grade, whose own checks release 1.3 did not finish, release 1.2's
on the same layout.

===================================  ==================  ==================  ==================
own check                            800 MHz             900 MHz             compact
===================================  ==================  ==================  ==================
utilization (limit)                  52.7% (52 +- 2)     52.7% (52 +- 2)     66.0% (66 +- 2)
port-register skew, SS (limit)       5.5 ps (62.5)       9.2 ps (55.6)       5.2 ps (62.5)
port-register skew, FF (limit)       4.1 ps (62.5)       8.6 ps (55.6)       6.7 ps (62.5)
decoder macro lead, SS (0 to 160)    114.5 to 124.5 ps   89.5 to 104.1 ps    129.2 to 143.1 ps
combiner macro lead, SS (0 to 160)   43.8 to 72.3 ps     40.7 to 71.0 ps     61.4 to 90.8 ps
SLVT share (limit 28%)               2.3%                1.3%                1.8%
spare cells (at least 2%)            2.044%              2.121%              2.173%
farthest cell from a spare cluster   12.09 um            11.91 um            10.56 um
hold-repair cells, at scan inputs    1,426, 239          1,401, 251          1,348, 353
idle standard-cell power (15%)       11.9%               12.4%               12.6%
scan chains shifting                 8 of 8              8 of 8              8 of 8
unknown control outputs after reset  0                   0                   0
signal wires on M1                   0                   0                   0
===================================  ==================  ==================  ==================

The skew is the farthest port register from the mean insertion delay; its
limit is 5% of each grade's clock period.

Comparison with release 1.3
---------------------------

The layout phase ended with ``release-compare``, which holds every level's
final DEF and GDS against ``release_1_3.sha256`` (written by ``make
layout-sums`` from the build of release 1.3's clean clone of commit
e86f0f9). All twelve matched, so release 1.3 was not rebuilt and no XOR was
needed::

   build/flow/final/pbch_decoder.def: OK
   build/flow/final/pbch_decoder.gds: OK
   build/a1/final/pbch_decoder.def: OK
   build/a1/final/pbch_decoder.gds: OK
   build/flow_900/final/pbch_decoder.def: OK
   build/flow_900/final/pbch_decoder.gds: OK
   build/a1_900/final/pbch_decoder.def: OK
   build/a1_900/final/pbch_decoder.gds: OK
   build/flow_compact/final/pbch_decoder.def: OK
   build/flow_compact/final/pbch_decoder.gds: OK
   build/a1_compact/final/pbch_decoder.def: OK
   build/a1_compact/final/pbch_decoder.gds: OK
   release-compare: every level's final DEF and GDS equal release 1.3's checksums

In the same phase, ``compact-netlist-compare`` found the derivative's
netlist equal to the 800 MHz grade's, and the scan order's equivalence proof
passed on each grade (verdict EQUIVALENT with the scan enable held at 0).
Each A1's XOR against its A0, on the base layers and M1, found 0
differences on 20 layers in each grade.

The six sign-off excerpts equal release 1.3's line for line below their
heading (the same checks, statuses and figures; ``signoff`` version 1.6d in
both).

Hand-off
--------

``make handoff`` wrote 78 files in ``build/handoff`` (the databases, DEF,
GDS, views, parasitics, spare-cell maps and XOR results of both revisions of
the three grades) with their checksums in ``build/handoff/SHA256SUMS``.

Stage table
-----------

Written by ``flow/measure_table.py`` from the run's step table, which is
kept as ``tools/measure/release_1_3_1_steps.tsv`` with the run's whole-run
table and machine trace beside it. Times are UTC, wall times in minutes and
seconds, memory in GiB; "machine" is the machine's used memory when the step
peaked::

   ===============================  ========  =====  ====  ============  ============  ===========  ==========================================================================================
   step                             start     wall   exit  peak Pss GiB  peak RSS GiB  machine GiB  largest at peak
   ===============================  ========  =====  ====  ============  ============  ===========  ==========================================================================================
   flow_compact/synth               13:41:13  0:22   0     0.50          0.55          1.84         synthesis 0.50
   flow/synth                       13:41:13  0:23   0     0.51          0.55          1.37         synthesis 0.51
   flow_900/synth                   13:41:13  0:23   0     0.51          0.55          1.37         synthesis 0.51
   flow_compact/floorplan           13:41:35  0:03   0     0.26          0.30          1.10         layout 0.26
   flow_900/floorplan               13:41:36  0:04   0     0.27          0.31          1.05         layout 0.27
   flow/floorplan                   13:41:36  0:04   0     0.27          0.31          1.05         layout 0.27
   flow_compact/global              13:41:38  0:17   0     0.61          0.66          2.14         layout 0.61
   flow_900/global                  13:41:40  0:19   0     0.63          0.68          1.67         layout 0.63
   flow/global                      13:41:40  0:19   0     0.62          0.67          1.62         layout 0.62
   flow_compact/spares              13:41:56  0:02   0     0.20          0.24          1.79         layout 0.20
   flow_compact/scan                13:41:58  0:02   0     0.21          0.24          1.29         layout 0.21
   flow/spares                      13:42:00  0:02   0     0.22          0.25          0.90         layout 0.22
   flow_900/spares                  13:42:00  0:02   0     0.22          0.26          0.92         layout 0.22
   flow_compact/place               13:42:01  0:18   0     0.56          0.62          2.07         layout 0.56
   flow/scan                        13:42:02  0:02   0     0.21          0.25          1.16         layout 0.21
   flow_900/scan                    13:42:02  0:02   0     0.22          0.26          1.17         layout 0.22
   flow/place                       13:42:04  0:26   0     0.59          0.64          2.57         layout 0.59
   flow_900/place                   13:42:05  0:32   0     0.64          0.68          2.12         layout 0.64
   flow_compact/cts                 13:42:20  1:54   0     2.51          2.59          7.55         layout 2.51
   flow/cts                         13:42:31  2:05   0     2.66          2.73          5.73         layout 2.66
   flow_900/cts                     13:42:37  2:09   0     2.66          2.72          4.48         layout 2.66
   flow_compact/order               13:44:14  2:06   0     2.47          2.54          7.08         layout 2.47
   flow/order                       13:44:36  1:40   0     2.43          2.51          7.59         layout 2.43
   flow_900/order                   13:44:47  2:08   0     2.60          2.68          6.28         layout 2.60
   flow/hold                        13:46:16  0:35   0     1.79          1.87          6.37         layout 1.79
   flow_compact/hold                13:46:21  0:36   0     1.82          1.87          2.99         layout 1.82
   flow/route                       13:46:52  3:40   0     3.92          3.98          7.63         layout 3.92
   flow_900/hold                    13:46:56  0:37   0     1.83          1.90          6.00         layout 1.83
   flow_compact/route               13:46:58  2:44   0     2.70          2.78          9.03         layout 2.70
   flow_900/route                   13:47:34  2:52   0     3.46          3.52          7.65         layout 3.46
   flow_compact/eco                 13:49:43  0:25   0     1.77          1.84          9.40         layout 1.77
   flow_compact/final               13:50:08  0:03   0     0.45          0.49          8.10         layout 0.45
   flow_compact/final/gds           13:50:11  0:21   0     0.69          0.69          4.74         klayout.bin 0.69
   flow_900/eco                     13:50:27  0:20   0     1.83          1.88          4.09         layout 1.83
   flow_compact/views               13:50:33  0:10   0     0.83          0.88          3.71         layout 0.83
   flow/eco                         13:50:33  0:33   0     2.43          2.47          4.02         layout 2.43
   flow_compact/views               13:50:43  0:11   0     0.86          0.88          3.11         layout 0.86
   flow_900/final                   13:50:48  0:04   0     0.54          0.58          3.51         layout 0.54
   flow_900/final/gds               13:50:52  0:24   0     0.76          0.83          1.69         klayout.bin 0.76
   flow_compact/views               13:50:55  0:10   0     0.84          0.88          3.96         layout 0.84
   a1_compact/synth                 13:51:05  0:16   0     0.55          0.55          1.96         synthesis 0.55
   flow/final                       13:51:06  0:04   0     0.57          0.58          1.85         layout 0.57
   flow/final/gds                   13:51:10  0:19   0     0.82          0.83          2.13         klayout.bin 0.82
   flow_900/views                   13:51:17  0:12   0     0.93          0.93          2.18         layout 0.93
   a1_compact/edit                  13:51:22  0:04   0     0.46          0.48          2.45         layout 0.46
   flow_900/views                   13:51:29  0:12   0     0.92          0.94          2.47         layout 0.92
   flow/views                       13:51:31  0:12   0     0.91          0.92          1.53         layout 0.91
   a1_compact/route                 13:51:42  0:11   0     0.56          0.58          2.51         layout 0.56
   flow_900/views                   13:51:42  0:12   0     0.92          0.94          2.28         layout 0.92
   flow/views                       13:51:43  0:12   0     0.93          0.93          1.60         layout 0.93
   flow/views                       13:51:55  0:11   0     0.91          0.94          2.23         layout 0.91
   a1_900/synth                     13:51:55  0:17   0     0.52          0.54          1.63         synthesis 0.52
   a1_compact/final                 13:52:01  0:25   0     1.85          1.86          2.71         layout 1.85
   a1/synth                         13:52:07  0:18   0     0.54          0.56          2.97         synthesis 0.54
   a1_900/edit                      13:52:13  0:04   0     0.51          0.55          2.72         layout 0.51
   a1/edit                          13:52:27  0:03   0     0.55          0.55          1.54         layout 0.55
   a1_900/route                     13:52:34  0:12   0     0.69          0.69          1.87         layout 0.69
   a1_compact/final/gds             13:52:35  0:18   0     0.69          0.69          1.90         klayout.bin 0.69
   a1/route                         13:52:46  0:10   0     0.68          0.68          1.68         layout 0.68
   a1_compact/xor                   13:52:53  2:22   0     0.87          0.97          3.09         klayout.bin 0.87
   a1_900/final                     13:53:01  0:28   0     1.82          1.87          4.22         layout 1.82
   a1/final                         13:53:10  0:25   0     1.86          1.86          3.33         layout 1.86
   a1_900/final/gds                 13:53:39  0:25   0     0.73          0.83          1.97         klayout.bin 0.73
   a1/final/gds                     13:53:43  0:16   0     0.73          0.83          2.43         klayout.bin 0.73
   a1/xor                           13:54:00  2:59   0     1.17          1.24          4.21         klayout.bin 1.17
   a1_900/xor                       13:54:04  3:15   0     1.16          1.24          2.54         klayout.bin 1.16
   a1_compact/views                 13:55:16  0:12   0     0.85          0.85          2.95         layout 0.85
   a1_compact/views                 13:55:29  0:12   0     0.86          0.87          2.95         layout 0.86
   a1_compact/views                 13:55:41  0:12   0     0.87          0.87          3.01         layout 0.87
   flow_compact/equiv               13:55:56  0:01   0     0.02          0.02          2.28         layout 0.02
   flow_compact/equiv/order         13:55:58  0:31   0     1.62          1.63          4.12         equivalence 1.38 in flow_compact/equiv/order, equivalence 0.23 in flow_compact/equiv/order
   a1/views                         13:57:00  0:12   0     0.91          0.92          2.21         layout 0.91
   a1/views                         13:57:12  0:11   0     0.90          0.92          1.49         layout 0.90
   a1_900/views                     13:57:19  0:12   0     0.89          0.92          2.03         layout 0.89
   a1/views                         13:57:23  0:12   0     0.90          0.91          1.49         layout 0.90
   a1_900/views                     13:57:32  0:12   0     0.91          0.92          2.26         layout 0.91
   flow/equiv                       13:57:38  0:01   0     0.01          0.02          1.36         layout 0.01
   flow/equiv/order                 13:57:40  0:31   0     1.69          1.71          2.86         equivalence 1.44 in flow/equiv/order, equivalence 0.24 in flow/equiv/order
   a1_900/views                     13:57:44  0:12   0     0.92          0.93          3.18         layout 0.92
   flow_900/equiv                   13:57:59  0:01   0     0.02          0.02          2.33         layout 0.02
   flow_900/equiv/order             13:58:00  0:31   0     1.67          1.68          2.25         equivalence 1.44 in flow_900/equiv/order, equivalence 0.22 in flow_900/equiv/order
   signoff/pbch_decoder             13:58:41  48:13  0     14.82         15.07         26.25        python3 5.60, openroad.bin 2.11 in timing/shift/SS
   signoff/pbch_decoder_a1          13:58:41  49:03  0     15.57         15.84         30.58        python3 4.90, openroad.bin 2.12 in timing/shift/TT
   signoff/pbch_decoder_900         14:46:55  51:10  0     15.83         16.09         27.64        python3 6.43, openroad.bin 2.12 in timing/shift/SS
   signoff/pbch_decoder_900_a1      14:47:44  49:46  0     16.76         17.00         26.05        python3 5.02, openroad.bin 2.11 in timing/func/TT
   signoff/pbch_decoder_compact     15:37:30  45:13  0     13.82         14.08         23.53        python3 5.76, openroad.bin 1.62 in timing/func/SS
   signoff/pbch_decoder_compact_a1  15:38:05  45:25  0     12.39         12.54         19.16        python3 5.20, openroad.bin 4.96 in signoff/pbch_decoder_compact_a1/routing
   checks_compact/reset             16:23:31  0:08   0     0.35          0.38          1.89         layout 0.34, make 0.00
   checks_900/reset                 16:23:31  0:08   0     0.39          0.43          1.89         layout 0.39, make 0.00
   checks/reset                     16:23:31  0:08   0     0.39          0.43          1.89         layout 0.39, make 0.00
   checks/800                       16:23:31  26:41  0     0.92          0.94          1.77         layout 0.91, python3 0.01
   checks/compact                   16:23:31  28:51  0     0.87          0.89          1.60         layout 0.86, python3 0.01
   checks/900                       16:23:31  30:38  0     0.93          1.26          1.60         layout 0.92, python3 0.01
   checks_900/scan-shift            16:23:40  0:04   0     0.26          0.31          1.74         simulator 0.26, make 0.00
   checks_compact/scan-shift        16:23:40  0:04   0     0.25          0.46          1.74         simulator 0.25, make 0.00
   checks/scan-shift                16:23:40  0:04   0     0.30          0.52          1.74         simulator 0.17, simulator 0.12
   checks_compact/utilization       16:23:44  0:01   0     0.00          0.00          1.15         make 0.00
   checks_900/utilization           16:23:44  0:02   0     0.08          0.10          1.18         layout 0.08, make 0.00
   checks/utilization               16:23:44  0:02   0     0.06          0.08          1.19         layout 0.06, make 0.00
   checks_compact/slvt-share        16:23:45  0:01   0     0.00          0.00          1.09         make 0.00
   checks_900/slvt-share            16:23:46  0:02   0     0.23          0.26          1.52         layout 0.23, make 0.00
   checks/slvt-share                16:23:46  0:02   0     0.23          0.26          1.52         layout 0.23, make 0.00
   checks_compact/spares            16:23:46  0:02   0     0.20          0.21          1.06         layout 0.20, make 0.00
   checks_900/spares                16:23:48  0:02   0     0.24          0.26          1.33         layout 0.24, make 0.00
   checks/spares                    16:23:48  0:03   0     0.25          0.26          1.10         layout 0.25, make 0.00
   checks_compact/signal-layers     16:23:48  0:11   0     0.01          0.02          0.90         python3 0.01, make 0.00
   checks_900/signal-layers         16:23:50  0:13   0     0.01          0.02          1.19         python3 0.01, make 0.00
   checks/signal-layers             16:23:51  0:10   0     0.01          0.02          0.84         python3 0.01, make 0.00
   checks_compact/clock-tree        16:23:59  0:15   0     0.75          0.80          2.69         make 0.00, bash 0.00
   checks/clock-tree                16:24:01  0:14   0     0.79          0.83          2.13         layout 0.79, make 0.00
   checks_900/clock-tree            16:24:03  0:15   0     0.85          0.86          1.80         layout 0.85, make 0.00
   checks_compact/hold-cells        16:24:15  0:06   0     0.25          0.26          1.25         python3 0.25, make 0.00
   checks/hold-cells                16:24:16  0:07   0     0.25          0.26          1.27         python3 0.24, make 0.00
   checks_900/hold-cells            16:24:19  0:07   0     0.25          0.27          1.69         python3 0.25, make 0.00
   checks_compact/idle-power        16:24:21  28:01  0     0.87          0.88          1.59         layout 0.87, make 0.00
   checks/idle-power                16:24:23  25:48  0     0.91          0.92          1.77         layout 0.91, make 0.00
   checks_900/idle-power            16:24:26  29:42  0     0.92          0.93          1.60         layout 0.92, make 0.00
   ===============================  ========  =====  ====  ============  ============  ===========  ==========================================================================================
