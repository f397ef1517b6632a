A1 respin on the rebuilt A0
===========================

The respin script (``doc/respin.rst``) was first written against the A0 of
commit 4d7c444 and then run unchanged on the rebuilt A0 of run 12. There it
routed clean and its XOR against A0 was empty, but the whole sign-off run
failed setup on the four flag flip-flops::

   FAIL  slack        35 of 36 items passed, 451 s
           fail setup/func/SS: -0.10373 ns (at least 0), u_regs/access_addr[10]$_DFFE_PP_/QN to spare_40_flop_b/D; 4 of 21284 endpoints miss, by 0.3146 ns in all

Cause
-----

The path is the STATUS write decode, through the clear strobe of flag 1 and
the flag's next-state gates. The strobe's driver is a NOR2x1 that had no load
in A0, so the placer had left it beside its inputs near the east edge
(x = 175 um), while the script had put the flag beside the read-data capture
flip-flop (x = 81 um). The NOR2x1 drove 23.5 fF of wire across the die in
190 ps, late in a cycle whose decode already took 1.26 ns::

   4   11.0467    0.1772    0.1263    1.2580 ^ _71407_/Y (INVx1_ASAP7_75t_R)
   1   23.5095    0.2800    0.1897    1.4477 v _71409_/Y (NOR2x1_ASAP7_75t_R)
   1    0.7126    0.0610    0.0648    1.5125 ^ spare_41_nor/Y (NOR2x1_ASAP7_75t_R)
   1    2.6471    0.0486    0.0628    1.5752 ^ spare_41_mux/Y (AO22x1_ASAP7_75t_R)

On the first A0 the two had stood closer, and the same script had passed.

Fix
---

The flag flip-flop and its next-state gates are now taken beside the clear
strobe's driver, and the flag's output, which is valid early in the cycle,
makes the long run to the read data. With that choice the scratch routing
first failed with 49 violations, all shorts of new wires over held M6 wires
between x = 99 and 155 um. The global router had routed only 127 um of wire:
it takes a net that still has wires as routed, so the clip and flag nets,
whose new pins lay 90 um from their kept wires, got no guide. The route step
now removes the changed nets' wires in the scratch design and routes them
whole. The global router then routed 1,430 um and the detailed router closed
in four passes with no violation.

=======================================  ==============  ==============
figure (flow's own timing, SS)           flag by read    flag by strobe
=======================================  ==============  ==============
worst flag path setup slack              -104 ps (sign-  +14 ps
                                         off)
routing violations in the scratch route  0               49, then 0
XOR against A0, base layers and M1       0               0
=======================================  ==============  ==============

The worst flag path still runs through A0's INVx1 that drives all four clear
strobes (131 ps at a 184 ps slew), which a metal-only change cannot resize.

Slew
----

The second whole sign-off run passed slack but failed electrical at the slow
corner::

   FAIL  electrical   9 of 13 items passed, 390 s
           fail slew/func/SS: 25 pins over; worst spare_39_nor/B 0.4758 ns (at most 0.32), hold7338/A 0.455 ns (at most 0.32)

The flag outputs (SDFHx1 QN, which also drive the scan path and its hold
buffers) and the clip copies now drove the 90 um runs. Each of the eight
long signals goes through a spare XOR2x2 with its other input on its tie
net, taken beside the signal's driver. That brought the flags to 29 cells,
within the 30 allowed, and the flow's setup slack to +11.8 ps.

Sign-off
--------

The third whole sign-off run (eight jobs, 37 minutes, files of commit
2eb2476 on the A0 of run 12) gave SIGNOFF PASS with 29 checks passed, frozen
and equiv included. It was run with ``--record``. Excerpt in
``runs/signoff/pbch_decoder_a1_summary.txt``::

   PASS  electrical   13 of 13 items passed, 342 s
   PASS  slack        36 of 36 items passed, 359 s
   PASS  frozen       8 of 8 items passed, 408 s
   PASS  equiv        6 of 6 items passed, 704 s
   SIGNOFF PASS pbch_decoder_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=============================  ==============  ==============  ==============
figure                         first try       flags moved     repeaters
=============================  ==============  ==============  ==============
setup slack, func, SS          -103.7 ps       not signed off  +38.5 ps
slew over 320 ps at SS         not reached     25 pins         0
hold slack, FF                 not reached     +3.5 ps         +3.5 ps
spare cells, tie and flags     1 + 21          1 + 21          1 + 29
XOR, base layers and M1        0               0               0
=============================  ==============  ==============  ==============
