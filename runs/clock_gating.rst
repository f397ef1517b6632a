Clock gating on enable registers
================================

The review of the changed architecture (finding C5) noted that only the
three coarse gates existed, although the requirements ask for clock gating
throughout. Synthesis had inference off because it ties the test enable of
the gates it infers low. Synthesis now infers ICGx1 gates on groups of eight
or more registers, and the floorplan stage connects each test enable to
``scan_en``. The stitched netlist was proved equivalent to the RTL with
``scan_en`` held low::

   Verdict: EQUIVALENT (exit 0) ... boxes, compared at their pins alone: 19

The first whole sign-off run of the gated layout stopped at one error::

   error registers: 69 of 9384 registers' next states are undecided:
         spare_101_flop_b, spare_102_flop_a, ...

Spare flops had joined the nearest leaf clock net, which was now often the
output of an inferred gate. Their next state then held their own value under
an enable that nothing in the synthesized netlist matched. Spare flops now
join only the free-running clock or a coarse-gated trunk, which a respin can
use, and equivalence passed.

==========================  ===============  ===============
figure                      three gates      inferred gates
==========================  ===============  ===============
synthesized cells           43,652           39,436
registers                   9,290            9,290
clock gates                 3                906
placed instances (est.)     53,700           48,100
core                        185.0 x 142.3    180.8 x 139.1
setup WNS after routing     +81 ps           +93 ps
hold WNS after routing      +12 ps           +6 ps
spare clusters              122              109
==========================  ===============  ===============

The gated layout is the one signed off (``signoff_gated_layout.rst``).
