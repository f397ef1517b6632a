A0 rebuilt after the second review
==================================

The second review's cases (``doc/design_review.rst``, rows S1 to S5) changed
the RTL in five places: the combiner holds a start behind the decoder's owed
loads, the decoder gates ``crc_ok`` with a nonzero channel, both reset
synchronizers sample their pin on every edge, and the register port drops a
request held through its reset and acknowledges only a request still held.
The spare stage also sized its clusters for the routed cell area. The layout
was rebuilt from synthesis twice: once with the first four changes, and once
more after the testbench showed ``reg_ack`` rising one ``reg_clk`` edge into a
port reset, after the initiator had withdrawn its request.

Spares
------

Sized on the placed area alone, the spares had come to 1.83% of the routed
cell area. With the placed area scaled by 1.25, the grid gave 144 clusters at
a pitch of 10.9 um (``make check-spares`` on the final database)::

   spares: spare cells 191.1 um2, 2.433% of 7853.6 um2 of standard cells, limit 2% at least: PASS
   spares: largest distance to the nearest cluster 11.37 um (cluster 140), limit under 20 um: PASS

Sign-off
--------

One whole sign-off run of the second rebuild, on the files of commit 1ba2b30
(six jobs, 48 minutes beside other runs), gave SIGNOFF PASS with 28 checks
passed. It was run with ``--record``, so record wrote ``runs/signoff.csv``
rather than comparing. An excerpt is in
``runs/signoff/pbch_decoder_a0_summary.txt``::

   PASS  slack        36 of 36 items passed, 1014 s
   PASS  gatesim      24 of 24 items passed, 2656 s
   PASS  mutants      2 of 2 items passed, 2848 s
   SIGNOFF PASS pbch_decoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================  ==============  ==============
figure                         run 11          run 12
=============================  ==============  ==============
setup slack, func, SS          +95.4 ps        +84.2 ps
hold slack, FF                 +6.8 ps         +3.5 ps
worst setup path               selection       ``res_ready`` to the queue
port registers from the mean   7 ps            8.6 ps
static drop VDD / VSS          0.94% / 0.82%   0.94% / 0.83%
standard-cell area             7,874 um2       7,854 um2
spare share of cell area       1.83%           2.43%
placed cells                   51,393          51,159
power at the workload          39.3 mW        39.35 mW
=============================  ==============  ==============

Hold at the fast corner is thinner than before, at 3.5 ps against 0, and it
is where the next change of the layout is most likely to fail. The flow's own
figure on its extraction was 5.5 ps. The own checks all passed on this
database (reset, scan shift 8 of 8 chains, utilization 52.7%, SLVT 2.7%,
spares, signal layers with no M1 wire, port-register clock spread).
